// -----------------------------------------------------------------------------
// d2d_adapter.sv: UCIe die-to-die adapter top level
// -----------------------------------------------------------------------------

module d2d_adapter
  import d2d_pkg::*;
(
  // Clock and resets
  input  logic                  clk_link,
  input  logic                  rst_n,
  input  logic                  rst_link_n,
  input  logic                  rst_mgmt_n,

  // PHY modules 0 to 3
  input  logic [PHY_BITS-1:0]   phy0_rx_data,
  input  logic                  phy0_rx_valid,
  output logic [PHY_BITS-1:0]   phy0_tx_data,
  output logic                  phy0_tx_valid,
  input  logic [PHY_BITS-1:0]   phy1_rx_data,
  input  logic                  phy1_rx_valid,
  output logic [PHY_BITS-1:0]   phy1_tx_data,
  output logic                  phy1_tx_valid,
  input  logic [PHY_BITS-1:0]   phy2_rx_data,
  input  logic                  phy2_rx_valid,
  output logic [PHY_BITS-1:0]   phy2_tx_data,
  output logic                  phy2_tx_valid,
  input  logic [PHY_BITS-1:0]   phy3_rx_data,
  input  logic                  phy3_rx_valid,
  output logic [PHY_BITS-1:0]   phy3_tx_data,
  output logic                  phy3_tx_valid,

  // Protocol side
  input  logic [HALF_BITS-1:0]  fdi_tx_data,
  input  logic                  fdi_tx_valid,
  output logic                  fdi_tx_ready,
  output logic [HALF_BITS-1:0]  fdi_rx_data,
  output logic                  fdi_rx_valid,
  input  logic                  fdi_rx_ready,
  output logic                  fdi_phase,

  // Register port
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output logic                  reg_phase,

  // Scan
  input  logic                  scan_clk,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic               link_clk;
  logic               clk_flit;
  logic               clk_mgmt;
  logic               divider_stop;
  logic               flit_start;
  logic               ctl_phase;
  logic               full_reset_n;
  logic               link_reset_n;
  logic               mgmt_reset_n;
  logic [MODULES-1:0] module_link_reset_n;
  logic [MODULES-1:0] module_cfg_reset_n;

  d2d_clock_reset u_clocks (
    .clk_link            (clk_link),
    .rst_n               (rst_n),
    .rst_link_n          (rst_link_n),
    .rst_mgmt_n          (rst_mgmt_n),
    .scan_clk            (scan_clk),
    .scan_mode           (scan_mode),
    .link_clk            (link_clk),
    .clk_flit            (clk_flit),
    .clk_mgmt            (clk_mgmt),
    .divider_stop        (divider_stop),
    .flit_start          (flit_start),
    .ctl_phase           (ctl_phase),
    .full_reset_n        (full_reset_n),
    .link_reset_n        (link_reset_n),
    .mgmt_reset_n        (mgmt_reset_n),
    .module_link_reset_n (module_link_reset_n),
    .module_cfg_reset_n  (module_cfg_reset_n),
    .fdi_phase           (fdi_phase),
    .reg_phase           (reg_phase)
  );

  // ---------------------------------------------------------------------------
  // Link state machine
  // ---------------------------------------------------------------------------

  logic               link_enable;
  logic               hold_train;
  logic               narrow_request;
  logic               retrain_toggle;
  logic               inject_request;
  logic               inject_armed;
  logic [15:0]        train_len;
  logic [15:0]        replay_timeout;

  logic [1:0]         link_state;
  logic               narrow;
  logic [MODULES-1:0] module_active;
  logic               own_aligned;
  logic               fresh;
  logic               seq_clear;
  logic               dsk_arm;
  logic               dsk_locked;
  logic               dsk_error;
  logic               rx_aligned;
  logic               partner_aligned;
  logic               retrain_event;
  logic               deskew_event;
  logic               partner_reset_event;

  logic               rx_marker;
  logic               rx_flit_good;
  logic               rx_flit_bad;
  logic [1:0]         rx_flit_type;
  logic               rx_flit_aligned;
  logic               rx_flit_init;

  d2d_link_fsm u_link (
    .clk                 (clk_flit),
    .rst_n               (link_reset_n),
    .link_enable         (link_enable),
    .hold_train          (hold_train),
    .narrow_request      (narrow_request),
    .retrain_toggle      (retrain_toggle),
    .train_len           (train_len),
    .rx_marker           (rx_marker),
    .rx_flit_good        (rx_flit_good),
    .rx_flit_bad         (rx_flit_bad),
    .rx_flit_type        (rx_flit_type),
    .rx_flit_aligned     (rx_flit_aligned),
    .rx_flit_init        (rx_flit_init),
    .dsk_locked          (dsk_locked),
    .dsk_error           (dsk_error),
    .dsk_arm             (dsk_arm),
    .link_state          (link_state),
    .narrow              (narrow),
    .module_active       (module_active),
    .own_aligned         (own_aligned),
    .fresh               (fresh),
    .seq_clear           (seq_clear),
    .rx_aligned          (rx_aligned),
    .partner_aligned     (partner_aligned),
    .retrain_event       (retrain_event),
    .deskew_event        (deskew_event),
    .partner_reset_event (partner_reset_event)
  );

  // ---------------------------------------------------------------------------
  // Transmit and receive paths
  // ---------------------------------------------------------------------------

  // fdi_tx goes straight into the transmit path's input register, and
  // fdi_tx_ready and fdi_rx come straight from registers of the two paths.
  logic [MODULES*SLICE_BITS-1:0] half_tx_data;
  logic [MODULES-1:0]            half_tx_valid;
  logic                          half_tx_mode;
  logic [MODULES*SLICE_BITS-1:0] half_rx_data;
  logic [MODULES-1:0]            half_rx_valid;

  logic [7:0]                    ack_seq_out;
  logic                          nak_request;
  logic                          rx_ack_valid;
  logic [7:0]                    rx_ack_seq;
  logic                          rx_nak;
  logic                          rx_full;
  logic                          replaying;
  logic                          replay_start;
  logic                          nak_sent;
  logic                          lost_valid;
  logic [7:0]                    lost_flits;

  d2d_tx_path u_tx (
    .clk            (clk_flit),
    .rst_n          (link_reset_n),
    .fdi_tx_data    (fdi_tx_data),
    .fdi_tx_valid   (fdi_tx_valid),
    .fdi_tx_ready   (fdi_tx_ready),
    .link_state     (link_state),
    .narrow         (narrow),
    .own_aligned    (own_aligned),
    .fresh          (fresh),
    .seq_clear      (seq_clear),
    .replay_timeout (replay_timeout),
    .mgmt_reset_n   (mgmt_reset_n),
    .link_enable    (link_enable),
    .inject_request (inject_request),
    .rx_flit_good   (rx_flit_good),
    .rx_flit_type   (rx_flit_type),
    .inject_armed   (inject_armed),
    .ack_seq_out    (ack_seq_out),
    .nak_request    (nak_request),
    .rx_ack_valid   (rx_ack_valid),
    .rx_ack_seq     (rx_ack_seq),
    .rx_nak         (rx_nak),
    .half_tx_data   (half_tx_data),
    .half_tx_valid  (half_tx_valid),
    .half_tx_mode   (half_tx_mode),
    .replaying      (replaying),
    .replay_start   (replay_start),
    .nak_sent       (nak_sent),
    .lost_valid     (lost_valid),
    .lost_flits     (lost_flits)
  );

  d2d_rx_path u_rx (
    .clk             (clk_flit),
    .rst_n           (link_reset_n),
    .rst_buffer_n    (full_reset_n),
    .half_rx_data    (half_rx_data),
    .half_rx_valid   (half_rx_valid),
    .fdi_rx_data     (fdi_rx_data),
    .fdi_rx_valid    (fdi_rx_valid),
    .fdi_rx_ready    (fdi_rx_ready),
    .link_state      (link_state),
    .narrow          (narrow),
    .seq_clear       (seq_clear),
    .rx_marker       (rx_marker),
    .rx_flit_good    (rx_flit_good),
    .rx_flit_bad     (rx_flit_bad),
    .rx_flit_type    (rx_flit_type),
    .rx_flit_aligned (rx_flit_aligned),
    .rx_flit_init    (rx_flit_init),
    .ack_seq_out     (ack_seq_out),
    .nak_request     (nak_request),
    .rx_ack_valid    (rx_ack_valid),
    .rx_ack_seq      (rx_ack_seq),
    .rx_nak          (rx_nak),
    .rx_full         (rx_full)
  );

  // ---------------------------------------------------------------------------
  // Deskew and module clock control
  // ---------------------------------------------------------------------------

  logic [MODULES-1:0] ctl_clk_en;
  logic [MODULES-1:0] ctl_div_sync;
  logic [MODULES-1:0] ctl_dsk_arm;
  logic [MODULES-1:0] ctl_dsk_go;
  logic [MODULES-1:0] ctl_dsk_seen;
  logic [MODULES-1:0] ctl_dsk_err;
  logic [MODULES-1:0] module_off;
  logic [MODULES-1:0] module_ready;
  logic [MODULES-1:0] cfg_busy;

  d2d_deskew_ctrl u_deskew (
    .clk           (link_clk),
    .rst_n         (link_reset_n),
    .dsk_arm       (dsk_arm),
    .module_active (module_active),
    .ctl_dsk_arm   (ctl_dsk_arm),
    .ctl_dsk_go    (ctl_dsk_go),
    .ctl_dsk_seen  (ctl_dsk_seen),
    .ctl_dsk_err   (ctl_dsk_err),
    .dsk_locked    (dsk_locked),
    .dsk_error     (dsk_error)
  );

  d2d_module_clock_ctrl u_module_clocks (
    .clk                 (link_clk),
    .full_reset_n        (full_reset_n),
    .link_reset_n        (link_reset_n),
    .mgmt_reset_n        (mgmt_reset_n),
    .module_link_reset_n (module_link_reset_n),
    .module_cfg_reset_n  (module_cfg_reset_n),
    .divider_stop        (divider_stop),
    .flit_start          (flit_start),
    .module_active       (module_active),
    .cfg_busy            (cfg_busy),
    .ctl_clk_en          (ctl_clk_en),
    .ctl_div_sync        (ctl_div_sync),
    .module_off          (module_off),
    .module_ready        (module_ready)
  );

  // ---------------------------------------------------------------------------
  // Registers and status
  // ---------------------------------------------------------------------------

  logic [4:0]          events;
  logic [15:0]         crc_errors;
  logic [15:0]         naks_sent;
  logic [15:0]         replays;
  logic [15:0]         lost_count;
  logic [3:0]          counter_clear;
  logic [4:0]          event_clear;

  logic [MODULES-1:0]    cfg_req;
  logic [MODULES-1:0]    cfg_write;
  logic [MODULES*8-1:0]  cfg_addr;
  logic [MODULES*32-1:0] cfg_wdata;
  logic [MODULES-1:0]    cfg_ack;
  logic [MODULES*32-1:0] cfg_rdata;

  d2d_reg_block u_regs (
    .clk             (clk_mgmt),
    .clk_flit        (clk_flit),
    .rst_n           (mgmt_reset_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .link_enable     (link_enable),
    .hold_train      (hold_train),
    .narrow_request  (narrow_request),
    .retrain_toggle  (retrain_toggle),
    .inject_request  (inject_request),
    .inject_armed    (inject_armed),
    .train_len       (train_len),
    .replay_timeout  (replay_timeout),
    .link_state      (link_state),
    .rx_aligned      (rx_aligned),
    .partner_aligned (partner_aligned),
    .fresh           (fresh),
    .replaying       (replaying),
    .clock_running   (ctl_clk_en),
    .events          (events),
    .crc_errors      (crc_errors),
    .naks_sent       (naks_sent),
    .replays         (replays),
    .lost_count      (lost_count),
    .counter_clear   (counter_clear),
    .event_clear     (event_clear),
    .module_off      (module_off),
    .module_ready    (module_ready),
    .cfg_busy        (cfg_busy),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata)
  );

  d2d_status u_status (
    .clk           (clk_flit),
    .rst_n         (mgmt_reset_n),
    .crc_error     (rx_flit_bad),
    .nak_sent      (nak_sent),
    .replay_start  (replay_start),
    .lost_valid    (lost_valid),
    .lost_flits    (lost_flits),
    .deskew_error  (deskew_event),
    .partner_reset (partner_reset_event),
    .retrain       (retrain_event),
    .rx_full       (rx_full),
    .counter_clear (counter_clear),
    .event_clear   (event_clear),
    .crc_errors    (crc_errors),
    .naks_sent     (naks_sent),
    .replays       (replays),
    .lost_count    (lost_count),
    .events        (events)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  logic [PHY_BITS-1:0] phy_rx_data  [MODULES];
  logic [MODULES-1:0]  phy_rx_valid;
  logic [PHY_BITS-1:0] phy_tx_data  [MODULES];
  logic [MODULES-1:0]  phy_tx_valid;

  assign phy_rx_data[0] = phy0_rx_data;
  assign phy_rx_data[1] = phy1_rx_data;
  assign phy_rx_data[2] = phy2_rx_data;
  assign phy_rx_data[3] = phy3_rx_data;
  assign phy_rx_valid   = {phy3_rx_valid, phy2_rx_valid, phy1_rx_valid, phy0_rx_valid};

  assign phy0_tx_data  = phy_tx_data[0];
  assign phy1_tx_data  = phy_tx_data[1];
  assign phy2_tx_data  = phy_tx_data[2];
  assign phy3_tx_data  = phy_tx_data[3];
  assign phy0_tx_valid = phy_tx_valid[0];
  assign phy1_tx_valid = phy_tx_valid[1];
  assign phy2_tx_valid = phy_tx_valid[2];
  assign phy3_tx_valid = phy_tx_valid[3];

  d2d_module u_module0 (
    .clk_link      (clk_link),
    .rst_link_n    (module_link_reset_n[0]),
    .rst_cfg_n     (module_cfg_reset_n[0]),
    .phy_rx_data   (phy_rx_data[0]),
    .phy_rx_valid  (phy_rx_valid[0]),
    .phy_tx_data   (phy_tx_data[0]),
    .phy_tx_valid  (phy_tx_valid[0]),
    .half_rx_data  (half_rx_data[0*SLICE_BITS +: SLICE_BITS]),
    .half_rx_valid (half_rx_valid[0]),
    .half_tx_data  (half_tx_data[0*SLICE_BITS +: SLICE_BITS]),
    .half_tx_valid (half_tx_valid[0]),
    .half_tx_mode  (half_tx_mode),
    .cfg_req       (cfg_req[0]),
    .cfg_write     (cfg_write[0]),
    .cfg_addr      (cfg_addr[0*8 +: 8]),
    .cfg_wdata     (cfg_wdata[0*32 +: 32]),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[0*32 +: 32]),
    .ctl_clk_en    (ctl_clk_en[0]),
    .ctl_div_sync  (ctl_div_sync[0]),
    .ctl_phase     (ctl_phase),
    .ctl_dsk_arm   (ctl_dsk_arm[0]),
    .ctl_dsk_go    (ctl_dsk_go[0]),
    .ctl_dsk_seen  (ctl_dsk_seen[0]),
    .ctl_dsk_err   (ctl_dsk_err[0]),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*MODULE_CHAINS +: MODULE_CHAINS]),
    .scan_out      (scan_out[0*MODULE_CHAINS +: MODULE_CHAINS])
  );

  d2d_module u_module1 (
    .clk_link      (clk_link),
    .rst_link_n    (module_link_reset_n[1]),
    .rst_cfg_n     (module_cfg_reset_n[1]),
    .phy_rx_data   (phy_rx_data[1]),
    .phy_rx_valid  (phy_rx_valid[1]),
    .phy_tx_data   (phy_tx_data[1]),
    .phy_tx_valid  (phy_tx_valid[1]),
    .half_rx_data  (half_rx_data[1*SLICE_BITS +: SLICE_BITS]),
    .half_rx_valid (half_rx_valid[1]),
    .half_tx_data  (half_tx_data[1*SLICE_BITS +: SLICE_BITS]),
    .half_tx_valid (half_tx_valid[1]),
    .half_tx_mode  (half_tx_mode),
    .cfg_req       (cfg_req[1]),
    .cfg_write     (cfg_write[1]),
    .cfg_addr      (cfg_addr[1*8 +: 8]),
    .cfg_wdata     (cfg_wdata[1*32 +: 32]),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[1*32 +: 32]),
    .ctl_clk_en    (ctl_clk_en[1]),
    .ctl_div_sync  (ctl_div_sync[1]),
    .ctl_phase     (ctl_phase),
    .ctl_dsk_arm   (ctl_dsk_arm[1]),
    .ctl_dsk_go    (ctl_dsk_go[1]),
    .ctl_dsk_seen  (ctl_dsk_seen[1]),
    .ctl_dsk_err   (ctl_dsk_err[1]),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*MODULE_CHAINS +: MODULE_CHAINS]),
    .scan_out      (scan_out[1*MODULE_CHAINS +: MODULE_CHAINS])
  );

  d2d_module u_module2 (
    .clk_link      (clk_link),
    .rst_link_n    (module_link_reset_n[2]),
    .rst_cfg_n     (module_cfg_reset_n[2]),
    .phy_rx_data   (phy_rx_data[2]),
    .phy_rx_valid  (phy_rx_valid[2]),
    .phy_tx_data   (phy_tx_data[2]),
    .phy_tx_valid  (phy_tx_valid[2]),
    .half_rx_data  (half_rx_data[2*SLICE_BITS +: SLICE_BITS]),
    .half_rx_valid (half_rx_valid[2]),
    .half_tx_data  (half_tx_data[2*SLICE_BITS +: SLICE_BITS]),
    .half_tx_valid (half_tx_valid[2]),
    .half_tx_mode  (half_tx_mode),
    .cfg_req       (cfg_req[2]),
    .cfg_write     (cfg_write[2]),
    .cfg_addr      (cfg_addr[2*8 +: 8]),
    .cfg_wdata     (cfg_wdata[2*32 +: 32]),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (cfg_rdata[2*32 +: 32]),
    .ctl_clk_en    (ctl_clk_en[2]),
    .ctl_div_sync  (ctl_div_sync[2]),
    .ctl_phase     (ctl_phase),
    .ctl_dsk_arm   (ctl_dsk_arm[2]),
    .ctl_dsk_go    (ctl_dsk_go[2]),
    .ctl_dsk_seen  (ctl_dsk_seen[2]),
    .ctl_dsk_err   (ctl_dsk_err[2]),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*MODULE_CHAINS +: MODULE_CHAINS]),
    .scan_out      (scan_out[2*MODULE_CHAINS +: MODULE_CHAINS])
  );

  d2d_module u_module3 (
    .clk_link      (clk_link),
    .rst_link_n    (module_link_reset_n[3]),
    .rst_cfg_n     (module_cfg_reset_n[3]),
    .phy_rx_data   (phy_rx_data[3]),
    .phy_rx_valid  (phy_rx_valid[3]),
    .phy_tx_data   (phy_tx_data[3]),
    .phy_tx_valid  (phy_tx_valid[3]),
    .half_rx_data  (half_rx_data[3*SLICE_BITS +: SLICE_BITS]),
    .half_rx_valid (half_rx_valid[3]),
    .half_tx_data  (half_tx_data[3*SLICE_BITS +: SLICE_BITS]),
    .half_tx_valid (half_tx_valid[3]),
    .half_tx_mode  (half_tx_mode),
    .cfg_req       (cfg_req[3]),
    .cfg_write     (cfg_write[3]),
    .cfg_addr      (cfg_addr[3*8 +: 8]),
    .cfg_wdata     (cfg_wdata[3*32 +: 32]),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (cfg_rdata[3*32 +: 32]),
    .ctl_clk_en    (ctl_clk_en[3]),
    .ctl_div_sync  (ctl_div_sync[3]),
    .ctl_phase     (ctl_phase),
    .ctl_dsk_arm   (ctl_dsk_arm[3]),
    .ctl_dsk_go    (ctl_dsk_go[3]),
    .ctl_dsk_seen  (ctl_dsk_seen[3]),
    .ctl_dsk_err   (ctl_dsk_err[3]),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*MODULE_CHAINS +: MODULE_CHAINS]),
    .scan_out      (scan_out[3*MODULE_CHAINS +: MODULE_CHAINS])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[SCAN_PORTS-1:MODULES*MODULE_CHAINS] = '0;

endmodule
