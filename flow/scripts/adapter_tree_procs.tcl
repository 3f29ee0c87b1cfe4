# -----------------------------------------------------------------------------
# adapter_tree_procs.tcl: clock arrival and delay stages at the top
# -----------------------------------------------------------------------------

proc instance { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "no instance $name"
  }
  return $inst
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc retime { } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Arrival of a clock's rising edge at a pin, midway between early and late,
# at one corner (none where the session has one), in ps
proc arrival { pin clock corner } {
  set scene [expr { $corner eq "" ? {} : [list -scene $corner] }]
  with_output_to_variable text { report_arrival {*}$scene $pin }
  if { ![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late] } {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  expr { ($early + $late) / 2.0 }
}

proc mean_arrival { pins clock corner } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [arrival $pin $clock $corner] }]
  }
  expr { $sum / [llength $pins] }
}

# Buffers between a net and the loads that it has taken over
proc insert_delay { name net loads count x y } {
  set block [ord::get_db_block]
  for { set stage 0 } { $stage < $count } { incr stage } {
    set buffer [odb::dbInst_create $block $::delay_master ${name}_$stage]
    set out [odb::dbNet_create $block ${name}_${stage}_out]
    $out setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x [expr { $y + $stage * $::row }]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    set net $out
  }
  return $net
}

# Insertion delay inside the partition from a clock pin at a slew, from the
# max_clock_tree_path table of its view
proc internal_latency { lib_file pin_name slew } {
  set text [read [set channel [open $lib_file]]]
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
    set low [lindex $slews [expr { $i - 1 }]]
    set high [lindex $slews $i]
    if { $slew <= $high || $i == [llength $slews] - 1 } {
      set part [expr { ($slew - $low) / ($high - $low) }]
      set d0 [lindex $delays [expr { $i - 1 }]]
      set d1 [lindex $delays $i]
      return [expr { $d0 + $part * ($d1 - $d0) }]
    }
  }
}

proc pin_slew { pin corner } {
  set scene [expr { $corner eq "" ? {} : [list -scene $corner] }]
  if { [catch { with_output_to_variable text { report_slews {*}$scene $pin } }] } {
    return 20.0
  }
  set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  if { ![llength $values] } {
    return 20.0
  }
  tcl::mathfunc::max {*}$values
}
