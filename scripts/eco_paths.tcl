# -----------------------------------------------------------------------------
# eco_paths.tcl: worst path through each net of an ECO
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CORNER)

set corner_tag [dict get { slow SS fast FF } $corner]
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${corner_tag}_nldm_2*.lib*]] {
  read_liberty $file
}
read_liberty $::env(MODULE_VIEWS)/d2d_module_$corner.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(LAYOUT_DB)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Setup at the slow corner, hold at the fast one
set delay [dict get { slow max fast min } $corner]
set file [open $::env(ECO_NETS)]
set names [split [string trim [read $file]] \n]
close $file
set report [open $::env(REPORT) w]
set worst inf
foreach name $names {
  set net [get_nets -quiet $name]
  if { $net eq "" } continue
  set path [lindex [find_timing_paths -through $net -path_delay $delay -group_path_count 1] 0]
  if { $path eq "" } {
    puts $report [format "%-24s %10s  unconstrained" $name ""]
    continue
  }
  # The constraints set picoseconds
  set slack [get_property $path slack]
  set worst [expr { min($worst, $slack) }]
  puts $report [format "%-24s %10.1f  %s -> %s" $name $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
puts [format "ECO paths (%s, %s, %s): %d nets, worst slack %.1f ps" \
  [file rootname [file tail $::env(CONSTRAINTS_SDC)]] $corner $delay [llength $names] $worst]
