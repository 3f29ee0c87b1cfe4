// -----------------------------------------------------------------------------
// inject_sent_miter.sv: transmit path against an inject_sent mutant
// -----------------------------------------------------------------------------

module inject_sent_miter
  import d2d_pkg::*;
#(
  parameter bit STATE_FROM_LINK = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         mgmt_reset_n,
  input  logic                         link_enable,

  input  logic                         hold_train,
  input  logic                         narrow_request,
  input  logic                         retrain_toggle,
  input  logic [15:0]                  train_len,
  input  logic                         rx_marker,
  input  logic                         rx_flit_good,
  input  logic                         rx_flit_bad,
  input  logic [1:0]                   rx_flit_type,
  input  logic                         rx_flit_aligned,
  input  logic                         rx_flit_init,
  input  logic                         dsk_locked,
  input  logic                         dsk_error,
  input  logic [1:0]                   free_state,

  input  logic [HALF_BITS-1:0]         fdi_tx_data,
  input  logic                         fdi_tx_valid,
  input  logic                         narrow,
  input  logic                         own_aligned,
  input  logic                         fresh,
  input  logic                         seq_clear,
  input  logic [15:0]                  replay_timeout,
  input  logic                         inject_request,
  input  logic [7:0]                   ack_seq_out,
  input  logic                         nak_request,
  input  logic                         rx_ack_valid,
  input  logic [7:0]                   rx_ack_seq,
  input  logic                         rx_nak
);

  // ===========================================================================
  // Link state
  // ===========================================================================

  // The adapter's state machine shares clk_flit, link_reset_n and
  // link_enable with the transmit path. Every other input of the transmit
  // path is free, narrow, fresh and seq_clear included. The state_reset
  // control takes a free state instead, which can enter RESET while
  // link_enable stays 1.
  logic [1:0] fsm_state;
  logic [1:0] link_state;

  d2d_link_fsm u_link (
    .clk                 (clk),
    .rst_n               (rst_n),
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
    .dsk_arm             (),
    .link_state          (fsm_state),
    .narrow              (),
    .module_active       (),
    .own_aligned         (),
    .fresh               (),
    .seq_clear           (),
    .rx_aligned          (),
    .partner_aligned     (),
    .retrain_event       (),
    .deskew_event        (),
    .partner_reset_event ()
  );

  assign link_state = STATE_FROM_LINK ? fsm_state : free_state;

  // ===========================================================================
  // Original and mutant transmit paths
  // ===========================================================================

  logic gold_sent;
  logic mutant_sent;

  d2d_tx_path gold_tx (
    .clk            (clk),
    .rst_n          (rst_n),
    .fdi_tx_data    (fdi_tx_data),
    .fdi_tx_valid   (fdi_tx_valid),
    .fdi_tx_ready   (),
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
    .inject_armed   (),
    .inject_sent    (gold_sent),
    .ack_seq_out    (ack_seq_out),
    .nak_request    (nak_request),
    .rx_ack_valid   (rx_ack_valid),
    .rx_ack_seq     (rx_ack_seq),
    .rx_nak         (rx_nak),
    .half_tx_data   (),
    .half_tx_valid  (),
    .half_tx_mode   (),
    .replaying      (),
    .replay_start   (),
    .nak_sent       (),
    .lost_valid     (),
    .lost_flits     ()
  );

  d2d_tx_path_mutant mutant_tx (
    .clk            (clk),
    .rst_n          (rst_n),
    .fdi_tx_data    (fdi_tx_data),
    .fdi_tx_valid   (fdi_tx_valid),
    .fdi_tx_ready   (),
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
    .inject_armed   (),
    .inject_sent    (mutant_sent),
    .ack_seq_out    (ack_seq_out),
    .nak_request    (nak_request),
    .rx_ack_valid   (rx_ack_valid),
    .rx_ack_seq     (rx_ack_seq),
    .rx_nak         (rx_nak),
    .half_tx_data   (),
    .half_tx_valid  (),
    .half_tx_mode   (),
    .replaying      (),
    .replay_start   (),
    .nak_sent       (),
    .lost_valid     (),
    .lost_flits     ()
  );

  // The script cuts the mutant's scheduler flags, which are tied here to the
  // original's. Both schedulers and retry controls see the same inputs and
  // reset every register, so they are equal from the first edge on, and the
  // mutant's copies are swept.
  always_comb begin
    assume (mutant_tx.plan_store == gold_tx.plan_store);
    assume (mutant_tx.plan_second == gold_tx.plan_second);
    assume (mutant_tx.plan_valid == gold_tx.plan_valid);
    assume (mutant_tx.nak_sent == gold_tx.nak_sent);
  end

  // ===========================================================================
  // Power-up
  // ===========================================================================

  // The link reset acts at the first edge, and the two registers of the
  // request crossing, which rst_n does not reset, start equal in both paths.
  // Both resets are free afterwards.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started) begin
      assume (!rst_n);
      assume (gold_tx.inject_reset_n_q == mutant_tx.inject_reset_n_q);
      assume (gold_tx.inject_seen_q == mutant_tx.inject_seen_q);
    end

  // ===========================================================================
  // Property
  // ===========================================================================

  // The mutation changes only the expression of inject_sent, which drives
  // no register of the transmit path, so every other output of the two
  // paths is equal by construction
  always_comb
    assert (gold_sent == mutant_sent);

endmodule
