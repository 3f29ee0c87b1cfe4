# -----------------------------------------------------------------------------
# mutants.txt: mutants of the logic that release 3.2 changes
# -----------------------------------------------------------------------------
# name | file under the patched sources | original text | mutated text
mislock_never      | rtl/adapter/d2d_rx_capture.sv  | &slice_marker[1:0] && !(&slice_marker[3:2]) | 1'b0
restart_split_only | rtl/adapter/d2d_deskew_ctrl.sv | (split || mislock) && !rehunted | split && !rehunted
rehunt_keeps_pair  | rtl/adapter/d2d_rx_path.sv     | (rehunting) | 1'b0
