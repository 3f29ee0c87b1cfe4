# -----------------------------------------------------------------------------
# adapter_routed_repair.tcl: timing repair on the extracted routes
# -----------------------------------------------------------------------------

# The estimates before routing leave a few port and SRAM paths short once
# the routes are extracted. They are repaired here on the routed layout, at
# both corners, before the fillers go in. The design repair is left out, as
# after the global route.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Delay cells that hold repair may use beside those it takes anyway
if { [info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne "" } {
  foreach cell $::env(HOLD_DELAY_CELLS) {
    unset_dont_use [get_lib_cells */$cell]
  }
}
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_design \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
