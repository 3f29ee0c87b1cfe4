// -----------------------------------------------------------------------------
// inject_request_miter.sv: injection request without reset, against original
// -----------------------------------------------------------------------------

module inject_request_miter
  import d2d_pkg::*;
#(
  parameter bit ENABLE_FROM_REGS = 1
) (
  input  logic        clk_link,
  input  logic        rst_n,
  input  logic        rst_link_n,
  input  logic        rst_mgmt_n,
  input  logic        free_enable,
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

  // ===========================================================================
  // Original and mutant register blocks
  // ===========================================================================

  logic                  gold_ack;
  logic [31:0]           gold_rdata;
  logic                  gold_enable;
  logic                  gold_hold_train;
  logic                  gold_narrow;
  logic                  gold_retrain;
  logic                  gold_request;
  logic                  gold_armed;
  logic [15:0]           gold_train_len;
  logic [15:0]           gold_replay_timeout;
  logic [3:0]            gold_counter_clear;
  logic [4:0]            gold_event_clear;

  logic                  mutant_ack;
  logic [31:0]           mutant_rdata;
  logic                  mutant_enable;
  logic                  mutant_hold_train;
  logic                  mutant_narrow;
  logic                  mutant_retrain;
  logic                  mutant_request;
  logic                  mutant_armed;
  logic [15:0]           mutant_train_len;
  logic [15:0]           mutant_replay_timeout;
  logic [3:0]            mutant_counter_clear;
  logic [4:0]            mutant_event_clear;

  d2d_reg_block gold_regs (
    .clk             (clk_mgmt),
    .clk_flit        (clk_flit),
    .rst_n           (mgmt_reset_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (gold_ack),
    .reg_rdata       (gold_rdata),
    .link_enable     (gold_enable),
    .hold_train      (gold_hold_train),
    .narrow_request  (gold_narrow),
    .retrain_toggle  (gold_retrain),
    .inject_request  (gold_request),
    .inject_armed    (gold_armed),
    .train_len       (gold_train_len),
    .replay_timeout  (gold_replay_timeout),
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
    .counter_clear   (gold_counter_clear),
    .event_clear     (gold_event_clear),
    .module_off      ('0),
    .module_ready    ('1),
    .cfg_busy        (),
    .cfg_req         (),
    .cfg_write       (),
    .cfg_addr        (),
    .cfg_wdata       (),
    .cfg_ack         ('0),
    .cfg_rdata       ('0)
  );

  d2d_reg_block_mutant mutant_regs (
    .clk             (clk_mgmt),
    .clk_flit        (clk_flit),
    .rst_n           (mgmt_reset_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (mutant_ack),
    .reg_rdata       (mutant_rdata),
    .link_enable     (mutant_enable),
    .hold_train      (mutant_hold_train),
    .narrow_request  (mutant_narrow),
    .retrain_toggle  (mutant_retrain),
    .inject_request  (mutant_request),
    .inject_armed    (mutant_armed),
    .train_len       (mutant_train_len),
    .replay_timeout  (mutant_replay_timeout),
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
    .counter_clear   (mutant_counter_clear),
    .event_clear     (mutant_event_clear),
    .module_off      ('0),
    .module_ready    ('1),
    .cfg_busy        (),
    .cfg_req         (),
    .cfg_write       (),
    .cfg_addr        (),
    .cfg_wdata       (),
    .cfg_ack         ('0),
    .cfg_rdata       ('0)
  );

  // The script cuts the bridges' answers in both blocks; the bridges see the
  // same inputs in both, so their answers are tied together here
  always_comb begin
    assume (gold_regs.access_done == mutant_regs.access_done);
    assume (gold_regs.access_rdata == mutant_regs.access_rdata);
  end

  // ===========================================================================
  // Transmit paths, one behind each register block
  // ===========================================================================

  // The control run gives both transmit paths one free enable, which
  // rst_mgmt_n no longer clears
  logic gold_tx_enable;
  logic mutant_tx_enable;

  assign gold_tx_enable   = ENABLE_FROM_REGS ? gold_enable : free_enable;
  assign mutant_tx_enable = ENABLE_FROM_REGS ? mutant_enable : free_enable;

  d2d_tx_path gold_tx (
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
    .link_enable    (gold_tx_enable),
    .inject_request (gold_request),
    .rx_flit_good   (rx_flit_good),
    .rx_flit_type   (rx_flit_type),
    .inject_armed   (gold_armed),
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

  d2d_tx_path mutant_tx (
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
    .link_enable    (mutant_tx_enable),
    .inject_request (mutant_request),
    .rx_flit_good   (rx_flit_good),
    .rx_flit_type   (rx_flit_type),
    .inject_armed   (mutant_armed),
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

  // The script cuts the scheduler flags that the injection reads
  always_comb begin
    assume (gold_tx.plan_store == mutant_tx.plan_store);
    assume (gold_tx.plan_second == mutant_tx.plan_second);
    assume (gold_tx.nak_sent == mutant_tx.nak_sent);
  end

  // ===========================================================================
  // Same power-up state in both
  // ===========================================================================

  // The mutant's request register starts equal too, and any reset is free
  // to come later
  logic started = 1'b0;

  always_ff @(posedge clk_link)
    started <= 1'b1;

  always_comb
    if (!started) begin
      assume (gold_regs.req_q == mutant_regs.req_q && gold_regs.write_q == mutant_regs.write_q);
      assume (gold_regs.addr_q == mutant_regs.addr_q && gold_regs.wdata_q == mutant_regs.wdata_q);
      assume (gold_regs.access_state == mutant_regs.access_state && gold_regs.access_req == mutant_regs.access_req);
      assume (gold_ack == mutant_ack && gold_rdata == mutant_rdata);
      assume (gold_enable == mutant_enable && gold_hold_train == mutant_hold_train
              && gold_narrow == mutant_narrow && gold_retrain == mutant_retrain);
      assume (gold_request == mutant_request);
      assume (gold_regs.train_len_q == mutant_regs.train_len_q
              && gold_regs.replay_timeout_q == mutant_regs.replay_timeout_q);
      assume (gold_counter_clear == mutant_counter_clear && gold_event_clear == mutant_event_clear);
      assume (gold_regs.inject_armed_q == mutant_regs.inject_armed_q);
      assume (gold_tx.inject_reset_n_q == mutant_tx.inject_reset_n_q && gold_tx.inject_seen_q == mutant_tx.inject_seen_q);
      assume (gold_tx.active_q == mutant_tx.active_q && gold_tx.partner_active_q == mutant_tx.partner_active_q);
      assume (gold_armed == mutant_armed && gold_tx.inject_candidate_q == mutant_tx.inject_candidate_q);
    end

  // ===========================================================================
  // Property
  // ===========================================================================

  // Every port of the register block but inject_request itself, and of the
  // injection logic the armed state and inject_fire, which inverts
  // half_tx_data[32] at the striping register. The bridges' cfg_ ports are
  // left out with the bridges.
  always_comb begin
    assert (gold_ack == mutant_ack && gold_rdata == mutant_rdata);
    assert (gold_enable == mutant_enable && gold_hold_train == mutant_hold_train
            && gold_narrow == mutant_narrow && gold_retrain == mutant_retrain);
    assert (gold_train_len == mutant_train_len && gold_replay_timeout == mutant_replay_timeout);
    assert (gold_counter_clear == mutant_counter_clear && gold_event_clear == mutant_event_clear);
    assert (gold_armed == mutant_armed && gold_tx.inject_fire == mutant_tx.inject_fire);
  end

  // Lemmas: every other register of the two register blocks is equal, and so
  // are the transmit registers but inject_seen_q, which follows the request
  always_comb begin
    assert (gold_regs.req_q == mutant_regs.req_q && gold_regs.write_q == mutant_regs.write_q);
    assert (gold_regs.addr_q == mutant_regs.addr_q && gold_regs.wdata_q == mutant_regs.wdata_q);
    assert (gold_regs.access_state == mutant_regs.access_state && gold_regs.access_req == mutant_regs.access_req);
    assert (gold_regs.train_len_q == mutant_regs.train_len_q
            && gold_regs.replay_timeout_q == mutant_regs.replay_timeout_q);
    assert (gold_regs.inject_armed_q == mutant_regs.inject_armed_q);
    assert (gold_tx.inject_reset_n_q == mutant_tx.inject_reset_n_q && gold_tx.active_q == mutant_tx.active_q
            && gold_tx.partner_active_q == mutant_tx.partner_active_q
            && gold_tx.inject_candidate_q == mutant_tx.inject_candidate_q);
  end

endmodule
