# ------------------------------------------------------------------------------
# crc_timing.tcl: paths through the top's CRC units in a synthesized netlist
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*]] {
  read_liberty $file
}
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design d2d_adapter
read_sdc $::env(CONSTRAINTS_SDC)

# Each unit's paths: through its outputs, and the worst of them in one line
set report $::env(REPORT)
file delete $report
foreach { label unit } { transmit u_tx/u_crc receive u_rx/u_check/u_crc } {
  set pins [get_pins $unit/crc*]
  if { [llength $pins] != 16 } {
    error "$unit has [llength $pins] CRC output pins, not 16"
  }
  report_checks -through $pins -path_delay max -format full_clock_expanded -digits 1 >> $report
  set path [lindex [find_timing_paths -through $pins -path_delay max] 0]
  set slack [expr { [$path slack] * 1e12 }]
  set depth 0
  foreach point [$path points] {
    set pin [$point pin]
    set name [get_full_name $pin]
    if { [string match $unit/* $name] && [sta::pin_direction $pin] eq "output" } {
      incr depth
    }
  }
  puts [format "CRC timing: %-8s %s worst slack %.1f ps, %d cells of the unit on the path" $label $unit $slack $depth]
}
