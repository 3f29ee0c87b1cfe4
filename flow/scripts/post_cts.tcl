# -----------------------------------------------------------------------------
# post_cts.tcl: constraints on the built tree, then timing repair
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the port registers, which
# exists only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
