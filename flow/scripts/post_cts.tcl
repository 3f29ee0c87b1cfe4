# -----------------------------------------------------------------------------
# post_cts.tcl: constraints on the built tree, then timing repair
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the port registers, which
# exists only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port buffers held while the repair runs. The setup repair took the input
# buffers of rst_n and rst_mgmt_n out in one top run, since their paths
# have slack to spare, and sign-off wants a buffer at every switching port.
set port_buffers {}
foreach port [get_ports -filter "direction == input"] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if { $inst eq "NULL" } continue
    if { [string match BUF* [get_property $cell ref_name]] && ![$inst isDoNotTouch] } {
      lappend port_buffers $cell
    }
  }
}
if { [llength $port_buffers] } {
  set_dont_touch $port_buffers
}
# Delay cells that hold repair may use beside those it takes anyway
if { [info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne "" } {
  foreach cell $::env(HOLD_DELAY_CELLS) {
    unset_dont_use [get_lib_cells */$cell]
  }
}
repair_timing_helper
if { [llength $port_buffers] } {
  unset_dont_touch $port_buffers
}
detailed_placement
estimate_parasitics -placement
