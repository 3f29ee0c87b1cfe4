# -----------------------------------------------------------------------------
# module_routed_repair.tcl: timing repair on the extracted routes
# -----------------------------------------------------------------------------

# Hold on the port paths is repaired on estimates before routing, and a few
# of them, from ports at the north edge to registers at the south edge,
# came out up to 23 ps short once extracted. They are repaired here on the
# routed layout, before the fillers go in.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Delay cells that hold repair may use beside those it takes anyway
if { [info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne "" } {
  foreach cell $::env(HOLD_DELAY_CELLS) {
    unset_dont_use [get_lib_cells */$cell]
  }
}
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
