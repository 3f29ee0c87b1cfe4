# -----------------------------------------------------------------------------
# module_report.tcl: partition timing and clocks at one corner
# -----------------------------------------------------------------------------

# Settings from the environment: LAYOUT_DB, CONSTRAINTS_SDC, MODE, CORNER
# (slow, typical or fast), PARASITICS (placement, global_routing or extract)
# and REPORT, the prefix of the report files.

set platform $::env(FLOW_HOME)/platforms/asap7
set mode     $::env(MODE)
set corner   $::env(CORNER)
set report   $::env(REPORT)

# =============================================================================
# Design and parasitics
# =============================================================================

set corner_tag [dict get { slow SS typical TT fast FF } $corner]
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${corner_tag}_nldm_2*.lib*]] {
  read_liberty $file
}
read_db $::env(LAYOUT_DB)

# Clock nets are told apart only once the clocks exist, so the constraints are
# read before the parasitics and again after them, when the mean clock
# arrival that the port budgets count from can be found.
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

# Worst slack, total negative slack and failing endpoints of each group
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

# Latency of every rising-edge register clock pin, by the helper that the
# constraints use for the port budgets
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

# Dividers, whose outputs become a clock, are no sinks of the tree
set dividers {}
foreach pin [get_pins -quiet [get_fanin -to [get_pins -quiet u_half_mux/u_mux/Y] -startpoints_only]] {
  dict set dividers [get_name [get_cells -of_objects $pin]] 1
}

# Registers on port paths, by instance name
set port_registers {}
foreach pin [get_pins -quiet [get_fanout -from [all_inputs -no_clocks] -endpoints_only]] {
  dict set port_registers [get_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_pins -quiet [get_fanin -to [all_outputs] -startpoints_only]] {
  dict set port_registers [get_name [get_cells -of_objects $pin]] 1
}

puts $summary [format "  %-10s %6s %8s %8s %8s %8s %11s %10s" clock sinks "min" "mean" "max" skew "port regs" "worst off"]
set latency_of {}
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
  set latencies [sink_latencies $clock]
  if { ![dict size $latencies] } {
    puts $summary [format "  %-10s no register on this clock" $clock]
    continue
  }
  dict for { pin latency } $latencies {
    if { [dict exists $dividers [instance_of $pin]] } {
      dict unset latencies $pin
    }
  }

  set values [dict values $latencies]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]

  # Port registers against the mean arrival of their clock
  set period [get_property [get_clocks $clock] period]
  set bar [expr { max(0.05 * $period, 30.0) }]
  set worst_off 0.0
  set ports 0
  set beyond {}
  dict for { pin latency } $latencies {
    set name [instance_of $pin]
    dict set latency_of $name [list $clock $latency]
    if { ![dict exists $port_registers $name] } continue
    incr ports
    set off [expr { $latency - $mean }]
    if { abs($off) > abs($worst_off) } {
      set worst_off $off
    }
    if { abs($off) > $bar } {
      lappend beyond $name
    }
  }
  puts $summary [format "  %-10s %6d %8.1f %8.1f %8.1f %8.1f %11d %+10.1f  bar %.0f, %d beyond" \
    $clock [llength $values] $low $mean $high [expr { $high - $low }] $ports $worst_off $bar [llength $beyond]]
  if { [llength $beyond] } {
    puts $summary "    beyond the bar: [lrange $beyond 0 9]"
  }
}

# =============================================================================
# Crossings between the link clock and the half-rate clock
# =============================================================================

# Capture less launch latency over every register pair of a crossing, found
# from each half-rate register's fan-in and fan-out
if { $mode eq "func" } {
  set skews { clk_link>mod_half {} mod_half>clk_link {} }
  set half_registers [lmap { name value } $latency_of { if { [lindex $value 0] ne "mod_half" } continue; set name }]
  foreach name $half_registers {
    set half_latency [lindex [dict get $latency_of $name] 1]
    set cell [get_cells $name]
    foreach pin [get_pins -quiet [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only]] {
      set start [get_name [get_cells -quiet -of_objects $pin]]
      if { [dict exists $latency_of $start] && [lindex [dict get $latency_of $start] 0] eq "clk_link" } {
        dict lappend skews clk_link>mod_half [expr { $half_latency - [lindex [dict get $latency_of $start] 1] }]
      }
    }
    foreach pin [get_pins -quiet [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only]] {
      set end [get_name [get_cells -quiet -of_objects $pin]]
      if { [dict exists $latency_of $end] && [lindex [dict get $latency_of $end] 0] eq "clk_link" } {
        dict lappend skews mod_half>clk_link [expr { [lindex [dict get $latency_of $end] 1] - $half_latency }]
      }
    }
  }
  dict for { crossing values } $skews {
    if { ![llength $values] } {
      puts $summary [format "  crossing %-18s no register pair" $crossing]
      continue
    }
    puts $summary [format "  crossing %-18s %6d pairs, capture less launch %+.1f to %+.1f ps" $crossing \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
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
