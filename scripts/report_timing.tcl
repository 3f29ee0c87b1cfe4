# -----------------------------------------------------------------------------
# report_timing.tcl: placed timing per clock at the slow corner
# -----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [glob $lib_dir/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*] {
  read_liberty $file
}
foreach file [split [string trim [expr { [info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : "" }]]] {
  if { $file ne "" } { read_liberty $file }
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report_dir $::env(REPORT_DIR)

# Slack of every failing endpoint, by capturing clock
with_output_to_variable ends {
  report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0
}
set summary [open $report_dir/timing_summary.rpt w]
set group ""
set worst {}
set total {}
set count {}
foreach line [split $ends \n] {
  if { [regexp {group (\S+)$} $line -> name] } {
    set group $name
  } elseif { [regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> endpoint required arrival slack] } {
    dict incr count $group
    dict set total $group [expr { ([dict exists $total $group] ? [dict get $total $group] : 0.0) + $slack }]
    if { ![dict exists $worst $group] || $slack < [dict get $worst $group] } {
      dict set worst $group $slack
    }
  }
}
puts $summary [format "%-12s %10s %12s %8s" group "WNS (ps)" "TNS (ps)" failing]
foreach clock [lsort [dict keys $worst]] {
  puts $summary [format "%-12s %10.1f %12.1f %8d" $clock [dict get $worst $clock] [dict get $total $clock] [dict get $count $clock]]
}
if { ![dict size $worst] } {
  puts $summary "every endpoint meets setup"
}
puts $summary ""
with_output_to_variable text { report_worst_slack -max -digits 1 }
puts $summary [string trim $text]
with_output_to_variable text { report_worst_slack -min -digits 1 }
puts $summary [string trim $text]
with_output_to_variable text { report_tns -digits 1 }
puts $summary [string trim $text]
close $summary

# Worst paths, one per endpoint
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
}
set out [open $report_dir/timing_paths.rpt w]
puts $out $paths
close $out
with_output_to_variable ends {
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1
}
set out [open $report_dir/timing_ends.rpt w]
puts $out $ends
close $out
