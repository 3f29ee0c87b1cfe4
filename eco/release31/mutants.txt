# -----------------------------------------------------------------------------
# mutants.txt: mutants of the logic that release 3.1 changes
# -----------------------------------------------------------------------------
# name | file under the patched sources | original text | mutated text
rehunt_never       | rtl/adapter/d2d_deskew_ctrl.sv | overflow && !read_seen && !rehunted | 1'b0
rehunt_no_drop     | rtl/adapter/d2d_deskew_ctrl.sv | dsk_arm && !restart && rehunt_count == '0 | dsk_arm
ack_always         | rtl/adapter/d2d_tx_path.sv     | {stamp_nak, ack_valid_out} | {stamp_nak, 1'b1}
nak_kept           | rtl/adapter/d2d_rx_check.sv    | accept || !link_active | accept
nak_in_train       | rtl/adapter/d2d_tx_sched.sv    | kind_next != SLOT_TRAIN | 1'b1
nak_waits          | rtl/adapter/d2d_tx_sched.sv    | (nak_waiting || nak_request) && !stamp_nak && !seq_clear && link_state == LINK_ACTIVE | (nak_waiting || nak_request) && !stamp_nak && !seq_clear
claim_at_start     | rtl/adapter/d2d_tx_retry.sv    | store_wait == 2'd0 && !seq_clear && !start | store_wait == 2'd0 && !seq_clear
phase_held         | rtl/adapter/d2d_clock_reset.sv | (full_reset_n || (reg_ack && mgmt_live)) && !reg_phase | full_reset_n && !reg_phase
