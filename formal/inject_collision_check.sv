// -----------------------------------------------------------------------------
// inject_collision_check.sv: inject_crc writes meeting firing and leaving ACTIVE
// -----------------------------------------------------------------------------

module inject_collision_check
  import d2d_pkg::*;
#(
  parameter bit MUTANT   = 0,
  parameter bit POWER_UP = 1,
  parameter int OPPOSITE = 0
) (
  input  logic        clk_link,
  input  logic        rst_n,
  input  logic        rst_link_n,
  input  logic        rst_mgmt_n,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  input  logic [1:0]  next_link_state,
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

  inject_clocks #(
    .POWER_UP (POWER_UP)
  ) u_clocks (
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
  // has reset the link state and the injection registers
  logic mgmt_done = 1'b0;
  logic settled = 1'b0;

  always_ff @(posedge clk_mgmt)
    if (!mgmt_reset_n)
      mgmt_done <= 1'b1;

  always_ff @(posedge clk_flit)
    if (mgmt_done && !link_reset_n && !mgmt_reset_n)
      settled <= 1'b1;

  // ===========================================================================
  // Register master
  // ===========================================================================

  // An access is held until reg_ack and dropped at the next clk_mgmt edge,
  // so reg_req is low for at least one cycle between accesses
  logic        reg_req = 1'b0;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  always_ff @(posedge clk_mgmt)
    if (reg_req) begin
      if (reg_ack)
        reg_req <= 1'b0;
    end else if (access_start) begin
      reg_req   <= 1'b1;
      reg_write <= access_write;
      reg_addr  <= access_addr;
      reg_wdata <= access_wdata;
    end

  // ===========================================================================
  // Link state
  // ===========================================================================

  // d2d_link_fsm is left out. Its state takes the machine's moves at any
  // clk_flit edge, and RESET under a link reset or with enable at 0.
  logic [1:0] link_state;
  logic       link_enable;

  always_ff @(posedge clk_flit)
    if (!link_reset_n || !link_enable)
      link_state <= LINK_RESET;
    else
      link_state <= next_link_state;

  always_comb
    case (link_state)
      LINK_RESET: assume (next_link_state == LINK_TRAIN);
      LINK_TRAIN: assume (next_link_state == LINK_TRAIN || next_link_state == LINK_ALIGN);
      LINK_ALIGN: assume (next_link_state != LINK_RESET);
      default:    assume (next_link_state == LINK_ACTIVE || next_link_state == LINK_TRAIN);
    endcase

  // ===========================================================================
  // Register block and transmit path
  // ===========================================================================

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
  // the bridges' access_done and access_rdata, which leaves them free. The
  // control runs put a mutant in place of the transmit path.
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
  // Collisions
  // ===========================================================================

  // A write of 1 to inject_crc reaches clk_flit in the first clk_flit cycle
  // of the request pulse
  logic       request_before = 1'b0;
  logic       arrive_before  = 1'b0;
  logic [1:0] state_before   = LINK_RESET;
  logic       mgmt_low       = 1'b1;
  logic       arrive;
  logic       leaving;

  always_ff @(posedge clk_flit) begin
    request_before <= inject_request;
    arrive_before  <= arrive;
    state_before   <= link_state;
    mgmt_low       <= !mgmt_reset_n;
  end

  assign arrive  = inject_request && !request_before;
  assign leaving = state_before == LINK_ACTIVE && link_state != LINK_ACTIVE;

  // The request meets the cycle in which the armed injection fires, or the
  // last cycle of ACTIVE, or the first cycle after it
  logic meet_fire;
  logic meet_last;
  logic meet_first;

  assign meet_fire  = settled && arrive && inject_fire;
  assign meet_last  = settled && leaving && arrive_before;
  assign meet_first = settled && leaving && arrive;

  // Each result holds until the next request reaches clk_flit
  logic after_fire     = 1'b0;
  logic after_leave    = 1'b0;
  logic leaving_before = 1'b0;
  logic arm_due        = 1'b0;

  always_ff @(posedge clk_flit) begin
    if (meet_fire)
      after_fire <= 1'b1;
    else if (arrive)
      after_fire <= 1'b0;

    if (meet_last || meet_first)
      after_leave <= 1'b1;
    else if (arrive)
      after_leave <= 1'b0;

    // A request one cycle after the first cycle out of ACTIVE
    leaving_before <= leaving;
    arm_due        <= settled && arrive && leaving_before && link_state == LINK_TRAIN && link_enable
                      && link_reset_n && !mgmt_low;
  end

  // ===========================================================================
  // Results
  // ===========================================================================

  // No second injection is armed and nothing fires; in the leaving case the
  // request arms nothing and any injection armed before is dropped
  always_comb begin
    if (after_fire)
      assert (!inject_armed && !inject_fire);
    if (after_leave)
      assert (!inject_armed && !inject_fire);
  end

  // inject_crc reads 0 in every later read of LINK_CTRL. The control runs
  // expect 1 after the one collision (OPPOSITE 1) or the other (OPPOSITE 2),
  // which fails only if such a read is reached.
  logic link_ctrl_read;

  assign link_ctrl_read = reg_ack && !reg_write && reg_addr[15:2] == 14'h0001;

  always_comb begin
    if (after_fire && link_ctrl_read)
      assert (reg_rdata[4] == (OPPOSITE == 1));
    if (after_leave && link_ctrl_read)
      assert (reg_rdata[4] == (OPPOSITE == 2));
  end

  // A request one clk_flit cycle after the first cycle out of ACTIVE arms in
  // TRAIN, with enable at 1 and no reset
  always_comb
    if (arm_due)
      assert (inject_armed);

  // ===========================================================================
  // Covers
  // ===========================================================================

  write_meets_fire:  cover property (@(posedge clk_flit) meet_fire);
  write_meets_last:  cover property (@(posedge clk_flit) meet_last);
  write_meets_first: cover property (@(posedge clk_flit) meet_first);
  write_later_arms:  cover property (@(posedge clk_flit) arm_due && inject_armed);

endmodule
