// -----------------------------------------------------------------------------
// d2d_clock_reset.sv: top clock dividers and reset stretch
// -----------------------------------------------------------------------------

module d2d_clock_reset
  import d2d_pkg::*;
(
  // Clock and reset pins
  input  logic               clk_link,
  input  logic               rst_n,
  input  logic               rst_link_n,
  input  logic               rst_mgmt_n,
  input  logic               scan_clk,
  input  logic               scan_mode,

  // Clock trees
  output logic               link_clk,
  output logic               clk_flit,
  output logic               clk_mgmt,

  // Link-clock timing
  output logic               divider_stop,
  output logic               flit_start,
  output logic               ctl_phase,

  // Internal resets, synchronous, on link_clk
  output logic               full_reset_n,
  output logic               link_reset_n,
  output logic               mgmt_reset_n,

  // Partition resets
  output logic [MODULES-1:0] module_link_reset_n,
  output logic [MODULES-1:0] module_cfg_reset_n,

  // Phase outputs
  output logic               fdi_phase,
  output logic               reg_phase
);

  localparam int STRETCH = 15;

  // ---------------------------------------------------------------------------
  // Link clock tree
  // ---------------------------------------------------------------------------

  d2d_clock_mux u_link_mux (
    .func_clk  (clk_link),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (link_clk)
  );

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  logic full_sync_n;
  logic link_sync_n;
  logic mgmt_sync_n;

  d2d_sync u_full_sync (
    .clk      (link_clk),
    .async_in (rst_n),
    .sync_out (full_sync_n)
  );

  d2d_sync u_link_sync (
    .clk      (link_clk),
    .async_in (rst_link_n),
    .sync_out (link_sync_n)
  );

  d2d_sync u_mgmt_sync (
    .clk      (link_clk),
    .async_in (rst_mgmt_n),
    .sync_out (mgmt_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Dividers
  // ---------------------------------------------------------------------------

  // The dividers stop only HOLD_DELAY link cycles after the synchronized
  // rst_n, so that every register on clk_flit and clk_mgmt takes the
  // internal reset before its clock stops; the hold then gives all five
  // divided clocks a common start. hold_coming is the value divider_hold
  // takes at the next edge, which ctl_phase must see one edge ahead.
  localparam int HOLD_DELAY = 8;

  logic [HOLD_DELAY-1:0] hold_delay;
  logic                  hold_coming;
  logic                  divider_hold;
  logic                  flit_q;
  logic                  mgmt_q;
  logic                  flit_start_q;
  logic                  phase_q;

  assign hold_coming = hold_delay[HOLD_DELAY-1];

  always_ff @(posedge link_clk) begin
    hold_delay   <= {hold_delay[HOLD_DELAY-2:0], !full_sync_n};
    divider_hold <= hold_coming;

    if (divider_hold) begin
      flit_q       <= 1'b0;
      mgmt_q       <= 1'b0;
      flit_start_q <= 1'b0;
    end else begin
      flit_q       <= !flit_q;
      mgmt_q       <= mgmt_q ^ !flit_q;
      flit_start_q <= !flit_start_q;
    end

    phase_q <= !hold_coming && (divider_hold || flit_start_q);
  end

  assign divider_stop = hold_coming;
  assign flit_start   = flit_start_q;
  assign ctl_phase  = phase_q;

  d2d_clock_mux u_flit_mux (
    .func_clk  (flit_q),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_flit)
  );

  d2d_clock_mux u_mgmt_mux (
    .func_clk  (mgmt_q),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_mgmt)
  );

  // ---------------------------------------------------------------------------
  // Reset stretch
  // ---------------------------------------------------------------------------

  logic [3:0] full_count;
  logic [3:0] link_count;
  logic [3:0] mgmt_count;
  logic       full_done;
  logic       link_done;
  logic       mgmt_done;

  assign full_done = full_sync_n && full_count == 4'(STRETCH);
  assign link_done = link_sync_n && link_count == 4'(STRETCH);
  assign mgmt_done = mgmt_sync_n && mgmt_count == 4'(STRETCH);

  always_ff @(posedge link_clk) begin
    if (!full_sync_n) begin
      full_count <= '0;
    end else if (!full_done) begin
      full_count <= full_count + 4'd1;
    end

    if (!link_sync_n) begin
      link_count <= '0;
    end else if (!link_done) begin
      link_count <= link_count + 4'd1;
    end

    if (!mgmt_sync_n) begin
      mgmt_count <= '0;
    end else if (!mgmt_done) begin
      mgmt_count <= mgmt_count + 4'd1;
    end

    full_reset_n <= full_done;
    link_reset_n <= full_done && link_done;
    mgmt_reset_n <= full_done && mgmt_done;
  end

  // ---------------------------------------------------------------------------
  // Partition resets
  // ---------------------------------------------------------------------------

  // Two stages to every partition, so that all four leave reset together
  logic [MODULES-1:0] link_stage_n;
  logic [MODULES-1:0] cfg_stage_n;

  always_ff @(posedge link_clk) begin
    link_stage_n        <= {MODULES{link_reset_n}};
    cfg_stage_n         <= {MODULES{mgmt_reset_n}};
    module_link_reset_n <= link_stage_n;
    module_cfg_reset_n  <= cfg_stage_n;
  end

  // ---------------------------------------------------------------------------
  // Phase outputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_flit) begin
    fdi_phase <= full_reset_n && !fdi_phase;
  end

  always_ff @(posedge clk_mgmt) begin
    reg_phase <= full_reset_n && !reg_phase;
  end

endmodule
