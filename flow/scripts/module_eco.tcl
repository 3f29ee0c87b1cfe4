# -----------------------------------------------------------------------------
# module_eco.tcl: fast-corner hold repair on the routed partition
# -----------------------------------------------------------------------------

# With both corners in one session, the routed repair read hold at the fast
# corner up to 18 ps better than a session of that corner alone, and a few
# port and lockup paths missed by up to 4 ps. This session loads the fast
# corner alone, repairs hold on the extracted routes and saves the routed
# database in place, ahead of the fillers.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_FF_nldm_2*.lib*]] {
  read_liberty $file
}
read_db $::env(LAYOUT_DB)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1

# Delay cells that hold repair may use beside those it takes anyway
if { [info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne "" } {
  foreach cell $::env(HOLD_DELAY_CELLS) {
    unset_dont_use [get_lib_cells */$cell]
  }
}
repair_routed_timing -hold_margin $::env(HOLD_MARGIN) -skip_design \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

write_db $::env(LAYOUT_DB)
