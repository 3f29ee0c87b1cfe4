// -----------------------------------------------------------------------------
// d2d_module.sv: one PHY module partition, lane side
// -----------------------------------------------------------------------------

module d2d_module
  import d2d_pkg::*;
#(
  parameter int DESKEW_DEPTH = DESKEW_DEPTH_DEFAULT
) (
  // Clock and resets
  input  logic                  clk_link,
  input  logic                  rst_link_n,
  input  logic                  rst_cfg_n,

  // PHY side
  input  logic [PHY_BITS-1:0]   phy_rx_data,
  input  logic                  phy_rx_valid,
  output logic [PHY_BITS-1:0]   phy_tx_data,
  output logic                  phy_tx_valid,

  // Half-rate path
  output logic [SLICE_BITS-1:0] half_rx_data,
  output logic                  half_rx_valid,
  input  logic [SLICE_BITS-1:0] half_tx_data,
  input  logic                  half_tx_valid,
  input  logic                  half_tx_mode,

  // Register slice
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [7:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // Clock and deskew control
  input  logic                  ctl_clk_en,
  input  logic                  ctl_div_sync,
  input  logic                  ctl_phase,
  input  logic                  ctl_dsk_arm,
  input  logic                  ctl_dsk_go,
  output logic                  ctl_dsk_seen,
  output logic                  ctl_dsk_err,

  // Scan
  input  logic                  scan_clk,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [MODULE_CHAINS-1:0] scan_in,
  output logic [MODULE_CHAINS-1:0] scan_out
);

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic gated_link;
  logic link_clock;
  logic half_q;
  logic mod_half;

  d2d_clock_gate u_link_gate (
    .clk         (clk_link),
    .enable      (ctl_clk_en),
    .test_enable (scan_mode),
    .gated_clk   (gated_link)
  );

  d2d_clock_mux u_link_mux (
    .func_clk  (gated_link),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (link_clock)
  );

  d2d_half_divider u_divider (
    .clk_link (link_clock),
    .div_sync (ctl_div_sync),
    .phase    (ctl_phase),
    .half_q   (half_q)
  );

  d2d_clock_mux u_half_mux (
    .func_clk  (half_q),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (mod_half)
  );

  // Phase of mod_half as data
  // A copy of the divider flop, so that the clock net drives no logic. It is 1
  // in the first link cycle of each mod_half cycle, so registers that mod_half
  // samples are loaded only on the following link edge, where mod_half falls.
  logic half_first;

  always_ff @(posedge link_clock) begin
    half_first <= ctl_div_sync ? ctl_phase : ~half_first;
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Resets of the mod_half domain are taken only where mod_half falls, so they
  // never change at a mod_half rising edge
  logic link_reset;
  logic config_reset;
  logic half_link_reset;
  logic half_config_reset;

  always_ff @(posedge link_clock) begin
    link_reset   <= !rst_link_n;
    config_reset <= !rst_cfg_n;
  end

  always_ff @(posedge link_clock) begin
    if (half_first) begin
      half_link_reset   <= !rst_link_n;
      half_config_reset <= !rst_cfg_n;
    end
  end

  // ===========================================================================
  // Register slice
  // ===========================================================================

  logic [5:0]                 rx_fail0;
  logic                       rx_fail0_enable;
  logic [5:0]                 rx_fail1;
  logic                       rx_fail1_enable;
  logic [5:0]                 tx_fail0;
  logic                       tx_fail0_enable;
  logic [5:0]                 tx_fail1;
  logic                       tx_fail1_enable;
  logic                       check_enable;
  logic [PHY_LANES-1:0][15:0] error_counts;
  logic                       clear_valid;
  logic [5:0]                 clear_lane;
  logic                       deskew_locked;
  logic [3:0]                 deskew_occupancy;

  d2d_register_slice u_registers (
    .clk_link         (link_clock),
    .clk_half         (mod_half),
    .half_reset       (half_config_reset),
    .half_first       (half_first),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .rx_fail0         (rx_fail0),
    .rx_fail0_enable  (rx_fail0_enable),
    .rx_fail1         (rx_fail1),
    .rx_fail1_enable  (rx_fail1_enable),
    .tx_fail0         (tx_fail0),
    .tx_fail0_enable  (tx_fail0_enable),
    .tx_fail1         (tx_fail1),
    .tx_fail1_enable  (tx_fail1_enable),
    .check_enable     (check_enable),
    .error_counts     (error_counts),
    .clear_valid      (clear_valid),
    .clear_lane       (clear_lane),
    .deskew_locked    (deskew_locked),
    .deskew_error     (ctl_dsk_err),
    .deskew_occupancy (deskew_occupancy)
  );

  // ===========================================================================
  // Receive path
  // ===========================================================================

  // PHY input register
  logic [PHY_BITS-1:0] rx_phy_word;
  logic                rx_phy_valid;

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      rx_phy_valid <= 1'b0;
    end else begin
      rx_phy_valid <= phy_rx_valid;
    end
  end

  always_ff @(posedge link_clock) begin
    rx_phy_word <= phy_rx_data;
  end

  // Lane checkers
  for (genvar lane = 0; lane < PHY_LANES; lane++) begin : g_lane
    d2d_lane_checker #(
      .LANE (lane)
    ) u_checker (
      .clk_link     (link_clock),
      .link_reset   (link_reset),
      .config_reset (config_reset),
      .lane_bits    (rx_phy_word[LANE_BITS*lane +: LANE_BITS]),
      .lane_valid   (rx_phy_valid),
      .check_enable (check_enable),
      .clear_valid  (clear_valid),
      .clear_lane   (clear_lane),
      .error_count  (error_counts[lane])
    );
  end

  // Lane repair
  logic [WORD_BITS-1:0] rx_word;

  d2d_rx_remap u_rx_remap (
    .clk_link     (link_clock),
    .fail0        (rx_fail0),
    .fail0_enable (rx_fail0_enable),
    .fail1        (rx_fail1),
    .fail1_enable (rx_fail1_enable),
    .phy_word     (rx_phy_word),
    .word         (rx_word)
  );

  // Deskew
  logic                 deskew_armed;
  logic [WORD_BITS-1:0] read_word;
  logic                 read_valid;

  d2d_deskew #(
    .DEPTH (DESKEW_DEPTH)
  ) u_deskew (
    .clk_link   (link_clock),
    .link_reset (link_reset),
    .word       (rx_word),
    .word_valid (rx_phy_valid),
    .arm        (ctl_dsk_arm),
    .go         (ctl_dsk_go),
    .armed      (deskew_armed),
    .seen       (ctl_dsk_seen),
    .error      (ctl_dsk_err),
    .locked     (deskew_locked),
    .occupancy  (deskew_occupancy),
    .read_word  (read_word),
    .read_valid (read_valid)
  );

  // Pairing
  d2d_rx_gearbox u_rx_gearbox (
    .clk_link      (link_clock),
    .clk_half      (mod_half),
    .half_reset    (half_link_reset),
    .half_first    (half_first),
    .clear         (!deskew_armed),
    .word          (read_word),
    .word_valid    (read_valid),
    .half_rx_data  (half_rx_data),
    .half_rx_valid (half_rx_valid)
  );

  // ===========================================================================
  // Transmit path
  // ===========================================================================

  logic [WORD_BITS-1:0] tx_word;
  logic                 tx_valid;
  logic                 tx_mode;
  logic [PHY_BITS-1:0]  tx_phy_word;

  d2d_tx_gearbox u_tx_gearbox (
    .clk_half      (mod_half),
    .half_reset    (half_link_reset),
    .half_first    (half_first),
    .half_tx_data  (half_tx_data),
    .half_tx_valid (half_tx_valid),
    .half_tx_mode  (half_tx_mode),
    .word          (tx_word),
    .word_valid    (tx_valid),
    .word_mode     (tx_mode)
  );

  d2d_tx_remap u_tx_remap (
    .clk_link     (link_clock),
    .fail0        (tx_fail0),
    .fail0_enable (tx_fail0_enable),
    .fail1        (tx_fail1),
    .fail1_enable (tx_fail1_enable),
    .word         (tx_word),
    .phy_word     (tx_phy_word)
  );

  d2d_tx_lanes u_tx_lanes (
    .clk_link     (link_clock),
    .link_reset   (link_reset),
    .phy_word     (tx_phy_word),
    .word_valid   (tx_valid),
    .word_mode    (tx_mode),
    .phy_tx_data  (phy_tx_data),
    .phy_tx_valid (phy_tx_valid)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================

  // The chains are stitched after placement
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic scan_unused;

  assign scan_unused = scan_en ^ (^scan_in);
  // verilator lint_on UNUSEDSIGNAL

endmodule
