// -----------------------------------------------------------------------------
// inject_drop_check.sv: armed injection dropped after rst_mgmt_n
// -----------------------------------------------------------------------------

module inject_drop_check
  import d2d_pkg::*;
#(
  parameter bit MUTANT = 0
) (
  input  logic        clk_link,
  input  logic        rst_n,
  input  logic        rst_link_n,
  input  logic        rst_mgmt_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic [1:0]  link_state,
  input  logic        rx_flit_good,
  input  logic [1:0]  rx_flit_type
);

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk_flit;
  logic clk_mgmt;
  logic link_reset_n;
  logic mgmt_reset_n;

  inject_clocks u_clocks (
    .clk_link     (clk_link),
    .rst_n        (rst_n),
    .rst_link_n   (rst_link_n),
    .rst_mgmt_n   (rst_mgmt_n),
    .clk_flit     (clk_flit),
    .clk_mgmt     (clk_mgmt),
    .link_reset_n (link_reset_n),
    .mgmt_reset_n (mgmt_reset_n)
  );

  // Judged once the register block has been reset and a later clk_flit edge
  // has reset the injection registers
  logic mgmt_done = 1'b0;
  logic settled = 1'b0;

  always_ff @(posedge clk_mgmt)
    if (!mgmt_reset_n)
      mgmt_done <= 1'b1;

  always_ff @(posedge clk_flit)
    if (mgmt_done && !link_reset_n && !mgmt_reset_n)
      settled <= 1'b1;

  // ===========================================================================
  // Register block and transmit path
  // ===========================================================================

  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  logic                  link_enable;
  logic                  hold_train;
  logic                  narrow_request;
  logic                  retrain_toggle;
  logic                  inject_request;
  logic                  inject_armed;
  logic [15:0]           train_len;
  logic [15:0]           replay_timeout;
  logic [3:0]            counter_clear;
  logic [4:0]            event_clear;
  logic [MODULES-1:0]    cfg_busy;
  logic [MODULES-1:0]    cfg_req;
  logic [MODULES-1:0]    cfg_write;
  logic [MODULES*8-1:0]  cfg_addr;
  logic [MODULES*32-1:0] cfg_wdata;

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
    .rx_aligned      (1'b0),
    .partner_aligned (1'b0),
    .fresh           (1'b0),
    .replaying       (1'b0),
    .clock_running   ('0),
    .events          ('0),
    .crc_errors      ('0),
    .naks_sent       ('0),
    .replays         ('0),
    .lost_count      ('0),
    .counter_clear   (counter_clear),
    .event_clear     (event_clear),
    .module_off      ('0),
    .module_ready    ('1),
    .cfg_busy        (cfg_busy),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         ('0),
    .cfg_rdata       ('0)
  );

  // The script cuts the scheduler's plan_store, plan_second and nak_sent and
  // the bridges' access_done and access_rdata, which leaves them free
  logic inject_fire;

  if (MUTANT) begin : g_tx
    d2d_tx_path_mutant u_tx (
      .clk            (clk_flit),
      .rst_n          (link_reset_n),
      .fdi_tx_data    ('0),
      .fdi_tx_valid   (1'b0),
      .fdi_tx_ready   (),
      .link_state     (link_state),
      .narrow         (1'b0),
      .own_aligned    (1'b0),
      .fresh          (1'b0),
      .seq_clear      (1'b0),
      .replay_timeout (16'd64),
      .mgmt_reset_n   (mgmt_reset_n),
      .link_enable    (link_enable),
      .inject_request (inject_request),
      .rx_flit_good   (rx_flit_good),
      .rx_flit_type   (rx_flit_type),
      .inject_armed   (inject_armed),
      .ack_seq_out    (8'h00),
      .nak_request    (1'b0),
      .rx_ack_valid   (1'b0),
      .rx_ack_seq     (8'h00),
      .rx_nak         (1'b0),
      .half_tx_data   (),
      .half_tx_valid  (),
      .half_tx_mode   (),
      .replaying      (),
      .replay_start   (),
      .nak_sent       (),
      .lost_valid     (),
      .lost_flits     ()
    );

    assign inject_fire = u_tx.inject_fire;
  end else begin : g_tx
    d2d_tx_path u_tx (
      .clk            (clk_flit),
      .rst_n          (link_reset_n),
      .fdi_tx_data    ('0),
      .fdi_tx_valid   (1'b0),
      .fdi_tx_ready   (),
      .link_state     (link_state),
      .narrow         (1'b0),
      .own_aligned    (1'b0),
      .fresh          (1'b0),
      .seq_clear      (1'b0),
      .replay_timeout (16'd64),
      .mgmt_reset_n   (mgmt_reset_n),
      .link_enable    (link_enable),
      .inject_request (inject_request),
      .rx_flit_good   (rx_flit_good),
      .rx_flit_type   (rx_flit_type),
      .inject_armed   (inject_armed),
      .ack_seq_out    (8'h00),
      .nak_request    (1'b0),
      .rx_ack_valid   (1'b0),
      .rx_ack_seq     (8'h00),
      .rx_nak         (1'b0),
      .half_tx_data   (),
      .half_tx_valid  (),
      .half_tx_mode   (),
      .replaying      (),
      .replay_start   (),
      .nak_sent       (),
      .lost_valid     (),
      .lost_flits     ()
    );

    assign inject_fire = u_tx.inject_fire;
  end

  // ===========================================================================
  // Property
  // ===========================================================================

  // From the second clk_flit edge that sees the internal rst_mgmt_n low,
  // nothing is armed and nothing fires. The first such edge retimes the
  // reset, and the clk_mgmt edge that clears enable can come one clk_flit
  // cycle after the second, so only the retimed drop meets this bound.
  logic [1:0] reset_seen = '0;

  always_ff @(posedge clk_flit)
    reset_seen <= {reset_seen[0], !mgmt_reset_n};

  always_comb
    if (settled && reset_seen == 2'b11)
      assert (!inject_armed && !inject_fire);

endmodule
