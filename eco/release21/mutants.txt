# -----------------------------------------------------------------------------
# mutants.txt: mutants of the logic that release 2.1 adds
# -----------------------------------------------------------------------------
# name | file under the patched sources | original text | mutated text
clear_both_edges   | rtl/adapter/d2d_status.sv    | mgmt_phase ^ phase_q                                 | 1'b1
clear_never        | rtl/adapter/d2d_status.sv    | mgmt_phase ^ phase_q                                 | 1'b0
clear_second_edge  | rtl/adapter/d2d_status.sv    | mgmt_phase ^ phase_q                                 | !(mgmt_phase ^ phase_q)
sent_in_reset      | rtl/adapter/d2d_tx_path.sv   | inject_fire && rst_n && valid_q && link_state != LINK_RESET | inject_fire && valid_q && link_state != LINK_RESET
sent_not_valid     | rtl/adapter/d2d_tx_path.sv   | inject_fire && rst_n && valid_q && link_state != LINK_RESET | inject_fire && rst_n && link_state != LINK_RESET
sent_state_reset   | rtl/adapter/d2d_tx_path.sv   | inject_fire && rst_n && valid_q && link_state != LINK_RESET | inject_fire && rst_n && valid_q
sent_on_nak        | rtl/adapter/d2d_tx_path.sv   | inject_fire && rst_n && valid_q && link_state != LINK_RESET | inject_armed && inject_candidate_q && rst_n && valid_q && link_state != LINK_RESET
injected_never     | rtl/adapter/d2d_status.sv    | {inject_sent, rx_full, retrain, partner_reset, deskew_error, crc_error} | {1'b0, rx_full, retrain, partner_reset, deskew_error, crc_error}
injected_kept      | rtl/adapter/d2d_status.sv    | events <= '0;                                        | events <= {events[5], 5'd0};
clear5_from_bit4   | rtl/adapter/d2d_reg_block.sv | event_clear      <= wdata_q[5:0];                    | event_clear      <= {wdata_q[4], wdata_q[4:0]};
read5_zero         | rtl/adapter/d2d_reg_block.sv | top_rdata = {26'd0, events};                         | top_rdata = {26'd0, 1'b0, events[4:0]};
