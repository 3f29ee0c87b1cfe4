# -----------------------------------------------------------------------------
# adapter_grt_repair.tcl: slew of the crossing nets on the global routes
# -----------------------------------------------------------------------------

# In the east layout the crossing nets of u_module2 and u_module3 detour
# through the channel beside the notch and the clock channel, which the
# repair after the tree, on placement estimates, did not see. Left to the
# design ECO on the extracted routes, 63 nets over their slew limit took 145
# buffers that the router needed many rounds to fit, setup fell from +42.0
# to +8.4 ps, and 7 pins stayed over the limit (adapter-east-c3). So the
# nets over a limit on the global routes are repaired here, before the
# detailed route, with every other net held: the flow's own repair at this
# step takes up every limit, the partitions' pins included, and buffered
# tens of thousands of nets in release 1.1 (SKIP_INCREMENTAL_REPAIR).
set block [ord::get_db_block]

proc over_limit_nets { } {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set nets {}
  foreach { line pin } [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pins [get_pins -quiet $pin]
    if { ![llength $pins] } continue
    set net [get_nets -quiet -of_objects $pins]
    if { ![llength $net] } continue
    set name [get_full_name $net]
    if { $name ni $nets } {
      lappend nets $name
    }
  }
  return $nets
}

set nets [over_limit_nets]
puts "Route repair: [llength $nets] nets over a slew or load limit on the global routes"
if { [llength $nets] } {
  set held {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net isDoNotTouch] || [$net getName] in $nets } continue
    $net setDoNotTouch 1
    lappend held $net
  }
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement
  global_route -end_incremental
  foreach net $held {
    $net setDoNotTouch 0
  }
  estimate_parasitics -global_routing
  puts "Route repair: [llength [over_limit_nets]] nets over a limit after the repair"
}
