# -----------------------------------------------------------------------------
# adapter_report.tcl: top timing, clocks and crossings at one corner
# -----------------------------------------------------------------------------

# Settings from the environment: LAYOUT_DB, CONSTRAINTS_SDC, MODE, CORNER
# (slow or fast), PARASITICS (placement, global_routing or extract),
# MODULE_VIEWS and REPORT, the prefix of the report files.

set platform $::env(FLOW_HOME)/platforms/asap7
set mode     $::env(MODE)
set corner   $::env(CORNER)
set report   $::env(REPORT)

# =============================================================================
# Design and parasitics
# =============================================================================

set corner_tag [dict get { slow SS fast FF } $corner]
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${corner_tag}_nldm_2*.lib*]] {
  read_liberty $file
}
set module_view $::env(MODULE_VIEWS)/d2d_module_$corner.lib
read_liberty $module_view
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(LAYOUT_DB)

read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules

switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    read_guides [file dirname $::env(LAYOUT_DB)]/route.guide
    estimate_parasitics -global_routing
  }
  extract {
    # Without -for_timing the timer sees no wires from this extraction
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  }
  default {
    error "unknown parasitics $::env(PARASITICS)"
  }
}

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# =============================================================================
# Slack by path group
# =============================================================================

proc group_slack { delay } {
  set figures {}
  with_output_to_variable text {
    report_checks -path_delay $delay -format end -group_path_count 1000000 -endpoint_path_count 1
  }
  set group ""
  foreach line [split $text \n] {
    if { [regexp {group (\S+)$} $line -> name] } {
      set group $name
      dict set figures $group { worst 1e9 total 0.0 failing 0 }
    } elseif { $group ne "" && [regexp {^\S+ \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> required arrival slack] } {
      dict with figures $group {
        set worst [expr { min($worst, $slack) }]
        if { $slack < 0 } {
          set total [expr { $total + $slack }]
          incr failing
        }
      }
    }
  }
  return $figures
}

set summary [open $report.summary.rpt w]
puts $summary [format "%s %s, %s parasitics" $mode $corner $::env(PARASITICS)]
puts $summary [format "  %-6s %-16s %10s %12s %8s" check group "WNS (ps)" "TNS (ps)" failing]
foreach { check delay } { setup max hold min } {
  set figures [group_slack $delay]
  if { ![dict size $figures] } {
    puts $summary [format "  %-6s %-16s no timed path" $check -]
  }
  dict for { group values } $figures {
    dict with values {
      puts $summary [format "  %-6s %-16s %10.1f %12.1f %8d" $check $group $worst $total $failing]
    }
  }
}

# =============================================================================
# Clock arrival at the registers
# =============================================================================

proc sink_latencies { clock } {
  set found [::clock_arrival::sinks $clock]
  if { ![dict size $found] } {
    return {}
  }
  return [lindex [dict values $found] 0]
}

proc instance_of { pin } {
  get_name [get_cells -of_objects [get_pins $pin]]
}

# The divider flops, whose outputs become clocks, are no sinks of the tree
set dividers { u_clocks/flit_q$_DFF_P_ 1 u_clocks/mgmt_q$_DFF_P_ 1 }

puts $summary [format "  %-10s %6s %8s %8s %8s %8s" clock sinks "min" "mean" "max" skew]
set latency_of {}
set mean_of {}
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
  set latencies [sink_latencies $clock]
  dict for { pin latency } $latencies {
    if { [dict exists $dividers [instance_of $pin]] } {
      dict unset latencies $pin
    }
  }
  if { ![dict size $latencies] } {
    puts $summary [format "  %-10s no register on this clock" $clock]
    continue
  }
  set values [dict values $latencies]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  dict set mean_of $clock $mean
  dict for { pin latency } $latencies {
    dict set latency_of [instance_of $pin] [list $clock $latency]
  }
  puts $summary [format "  %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
    [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]]
}

# SRAM clock pins against the mean of their clock
set sram_latencies {}
foreach pin [get_pins -quiet -hierarchical */u_ram/clk] {
  with_output_to_variable text { report_arrival $pin }
  if { [regexp {\(clk_flit \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late] } {
    lappend sram_latencies [expr { ($early + $late) / 2.0 }]
  }
}
if { [llength $sram_latencies] && [dict exists $mean_of clk_flit] } {
  puts $summary [format "  SRAM clock pins: %d, %.1f to %.1f ps, clk_flit registers' mean %.1f ps" \
    [llength $sram_latencies] [tcl::mathfunc::min {*}$sram_latencies] [tcl::mathfunc::max {*}$sram_latencies] \
    [dict get $mean_of clk_flit]]
}

# =============================================================================
# Partitions and their crossings
# =============================================================================

# A partition's registers are clocked at its pin arrival plus the insertion
# delay of its own tree, from the max_clock_tree_path table of its view
proc internal_latency { lib_file pin_name slew } {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  set at [string first {max_clock_tree_path} $text $start]
  if { $start < 0 || $at < 0 } {
    error "no max_clock_tree_path of $pin_name in $lib_file"
  }
  regexp -start $at {cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"\)} $text -> template values
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*.\s*variable_1\s*:\s*\w+;\s*index_1\("([^"]+)"\)}]
  regexp $pattern $text -> index
  set slews  [split $index ,]
  set delays [split $values ,]
  for { set i 1 } { $i < [llength $slews] } { incr i } {
    if { $slew <= [lindex $slews $i] || $i == [llength $slews] - 1 } {
      set low [lindex $slews [expr { $i - 1 }]]
      set part [expr { ($slew - $low) / ([lindex $slews $i] - $low) }]
      set d0 [lindex $delays [expr { $i - 1 }]]
      return [expr { $d0 + $part * ([lindex $delays $i] - $d0) }]
    }
  }
}

set clock_pin [expr { $mode eq "func" ? "clk_link" : "scan_clk" }]
set partition_clock [expr { $mode eq "func" ? "clk_link" : "scan_clk" }]
foreach inst [lsort [lmap cell [get_cells -quiet -filter "ref_name == d2d_module" *] { get_name $cell }]] {
  set pin [get_pins $inst/$clock_pin]
  with_output_to_variable text { report_arrival $pin }
  if { ![regexp "\\($partition_clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late] } {
    puts $summary "  partition $inst: no $partition_clock at its pin"
    continue
  }
  set slew 20.0
  with_output_to_variable text { report_slews $pin }
  set slews [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  if { [llength $slews] } {
    set slew [tcl::mathfunc::max {*}$slews]
  }
  set arrival [expr { ($early + $late) / 2.0 }]
  set internal [internal_latency $module_view $clock_pin $slew]
  set total [expr { $arrival + $internal }]
  set line [format "  partition %s: pin %.1f ps (slew %.1f), inside %.1f, registers %.1f" $inst $arrival $slew $internal $total]

  # Top registers at the partition's half-rate and link ports, capture less
  # launch
  if { $mode eq "func" } {
    set skews {}
    foreach { direction pattern } { in {half_tx_* cfg_req cfg_write cfg_addr* cfg_wdata* ctl_*} out {half_rx_* cfg_ack cfg_rdata* ctl_dsk_*} } {
      set pins [get_pins -quiet [lmap name $pattern { string cat $inst/ $name }] -filter "direction == [expr { $direction eq {in} ? {input} : {output} }]"]
      if { ![llength $pins] } continue
      if { $direction eq "in" } {
        set registers [get_pins -quiet [get_fanin -to $pins -startpoints_only]]
      } else {
        set registers [get_pins -quiet [get_fanout -from $pins -endpoints_only]]
      }
      foreach register $registers {
        set name [get_name [get_cells -quiet -of_objects $register]]
        if { ![dict exists $latency_of $name] } continue
        lassign [dict get $latency_of $name] clock latency
        set skew [expr { $direction eq "in" ? $total - $latency : $latency - $total }]
        dict lappend skews $clock $skew
      }
    }
    dict for { clock values } $skews {
      append line [format ", %s %+.1f to %+.1f" $clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  puts $summary $line
}
close $summary

# =============================================================================
# Worst paths
# =============================================================================

set paths [open $report.paths.rpt w]
foreach delay { max min } {
  with_output_to_variable text {
    report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -fields { slew cap fanout } -digits 1
  }
  puts $paths $text
}
close $paths

# Worst setup endpoints of every group, start and end, for sorting by class
set worst [open $report.worst.rpt w]
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary -digits 1
}
puts $worst $text
close $worst
