// -----------------------------------------------------------------------------
// d2d_inject_delta.sv: logic added to the routed top for CRC injection
// -----------------------------------------------------------------------------

// Every register of the top is a scan flop with only an inverted output, so
// each register is read here by its QN net (suffix _qn). Outputs drive the D
// pins of the new registers, and of the two registers whose next state
// changes: reg_rdata[4] and half_tx_data[32], whose old D nets come in as
// rdata4_old and half32_old.

module d2d_inject_delta (
  // Existing registers, clk_link
  input  logic        mgmt_reset_qn,
  input  logic        link_reset_qn,

  // Existing registers, clk_mgmt
  input  logic [1:0]  access_state_qn,
  input  logic        req_qn,
  input  logic        write_qn,
  input  logic [15:2] addr_qn,
  input  logic        wdata4_qn,
  input  logic        link_enable_qn,
  input  logic        rdata4_old,

  // Existing registers, clk_flit
  input  logic [1:0]  link_state_qn,
  input  logic        flit_good_qn,
  input  logic [1:0]  flit_type_qn,
  input  logic        plan_store_qn,
  input  logic        plan_second_qn,
  input  logic        nak_sent_qn,
  input  logic        half32_old,

  // New registers
  input  logic        inject_request_qn,
  input  logic        inject_armed_m_qn,
  input  logic        inject_reset_qn,
  input  logic        inject_seen_qn,
  input  logic        active_qn,
  input  logic        partner_active_qn,
  input  logic        inject_armed_qn,
  input  logic        inject_candidate_qn,

  output logic        inject_request_d,
  output logic        inject_armed_m_d,
  output logic        inject_reset_d,
  output logic        inject_seen_d,
  output logic        active_d,
  output logic        partner_active_d,
  output logic        inject_armed_d,
  output logic        inject_candidate_d,
  output logic        rdata4_new,
  output logic        half32_new
);

  // Register block: an access to LINK_CTRL in the idle state
  logic link_ctrl_access;

  assign link_ctrl_access = access_state_qn == 2'b11 && !req_qn && addr_qn == 14'h3FFE;

  assign inject_request_d = !mgmt_reset_qn && link_ctrl_access && !write_qn && !wdata4_qn;
  assign inject_armed_m_d = !mgmt_reset_qn && !inject_armed_qn;
  assign rdata4_new       = rdata4_old || (!mgmt_reset_qn && link_ctrl_access && !inject_armed_m_qn);

  // Transmit path
  logic link_active;
  logic inject_drop;
  logic inject_fire;
  logic arm_next;

  assign link_active = !link_reset_qn && link_state_qn == 2'b00;
  assign inject_drop = inject_reset_qn || link_enable_qn || (!active_qn && link_state_qn != 2'b00);
  assign inject_fire = !inject_armed_qn && !inject_candidate_qn && nak_sent_qn;
  assign arm_next    = !inject_armed_qn ? !inject_fire : (!inject_request_qn && inject_seen_qn);

  assign inject_reset_d     = !mgmt_reset_qn;
  assign inject_seen_d      = !inject_reset_qn && !inject_request_qn;
  assign active_d           = link_active;
  assign partner_active_d   = link_active && (!partner_active_qn || (!flit_good_qn && !(!flit_type_qn[1] && flit_type_qn[0])));
  assign inject_armed_d     = !link_reset_qn && !inject_drop && arm_next;
  assign inject_candidate_d = !link_reset_qn && !inject_armed_qn && !partner_active_qn && !plan_store_qn && plan_second_qn;
  assign half32_new         = half32_old ^ inject_fire;

endmodule
