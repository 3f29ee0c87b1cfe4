# -----------------------------------------------------------------------------
# handoff_constraints.tcl: hand-off constraints with port budgets resolved
# -----------------------------------------------------------------------------

# Settings from the environment: LEVEL, MODE, CORNER (slow, typical or fast),
# LAYOUT_DB, SDC_OUT, the resolved constraints, and SLACK_OUT, the port
# slacks under the budgets as signed off. The top also reads MODULE_VIEWS.
# With CHECK=1 a second session reads SDC_OUT instead and fails unless it
# finds the same port slacks.

set platform $::env(FLOW_HOME)/platforms/asap7
set level    $::env(LEVEL)
set mode     $::env(MODE)
set corner   $::env(CORNER)
set source_sdc [file normalize [file dirname [info script]]/../constraints/${level}_$mode.sdc]

# =============================================================================
# Design and parasitics
# =============================================================================

set corner_tag [dict get { slow SS typical TT fast FF } $corner]
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${corner_tag}_nldm_2*.lib*]] {
  read_liberty $file
}
if { $level eq "d2d_adapter" } {
  read_liberty $::env(MODULE_VIEWS)/d2d_module_$corner.lib
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
}
read_db $::env(LAYOUT_DB)

# The extraction reaches the timer through a parasitics file of its own, as
# the hand-off's parasitics reach the chip
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(SLACK_OUT)].[pid].spef
write_spef $spef
read_spef $spef
file delete $spef

# =============================================================================
# Port slacks
# =============================================================================

proc finite { value } {
  expr { [string is double -strict $value] && abs($value) < 1e20 }
}

# Setup and hold slack of every port that is timed, clock ports aside
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set slacks {}
  foreach port [get_ports *] {
    if { [dict exists $clock_ports [get_full_name $port]] } continue
    set setup [get_property $port slack_max]
    set hold  [get_property $port slack_min]
    if { [finite $setup] || [finite $hold] } {
      dict set slacks [get_full_name $port] [list $setup $hold]
    }
  }
  return $slacks
}

# =============================================================================
# Resolved constraints read back
# =============================================================================

# Without the reference register the timer has no common clock path to
# credit at a port, so both sessions compare slacks without that credit
if { [info exists ::env(CHECK)] && $::env(CHECK) } {
  read_sdc $::env(SDC_OUT)
  set_propagated_clock [all_clocks]
  sta::set_crpr_enabled 0
  set found [port_slacks]

  set expected {}
  set file [open $::env(SLACK_OUT)]
  foreach line [split [read $file] \n] {
    if { [regexp {^#|^\s*$} $line] } continue
    dict set expected [lindex $line 0] [lrange $line 1 2]
  }
  close $file

  set differ {}
  set largest 0.0
  foreach port [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
    if { ![dict exists $expected $port] || ![dict exists $found $port] } {
      lappend differ "$port timed in one session only"
      continue
    }
    foreach want [dict get $expected $port] have [dict get $found $port] {
      if { [finite $want] != [finite $have] } {
        lappend differ "$port $have, expected $want"
      } elseif { [finite $want] } {
        set largest [expr { max($largest, abs($have - $want)) }]
        if { abs($have - $want) > 0.05 } {
          lappend differ [format "%s %.3f, expected %.3f" $port $have $want]
        }
      }
    }
  }
  if { [llength $differ] || ![dict size $expected] } {
    error "$::env(SDC_OUT) times [llength $differ] port slacks otherwise than the budgets as signed off: [lrange $differ 0 3]"
  }
  puts [format "Checked %s %s %s: %d ports as signed off, within %.3f ps" $level $mode $corner [dict size $expected] $largest]
  exit
}

# =============================================================================
# Constraints as signed off
# =============================================================================

# The budgets count from a reference register, the one nearest the mean
# clock arrival at the clock's registers. It is chosen once the tree is
# built and only in a session that reads the layout, so each mode and
# corner gets its own.
set file [open $source_sdc]
set text [read $file]
close $file

set references {}
foreach { match name clock } [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
  dict set references $name clock $clock
}
if { ![dict size $references] } {
  error "$source_sdc sets no budget against the mean clock arrival"
}

set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Reference arrivals
# =============================================================================

dict for { name reference } $references {
  set words [set ::$name]
  if { ![dict exists $words -reference_pin] } {
    error "$name is '$words': the clock [dict get $reference clock] has no built tree in $::env(LAYOUT_DB)"
  }
  set pin   [dict get $words -reference_pin]
  set clock [lindex [get_clocks [dict get $words -clock]] 0]
  set rise  [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set early [expr { [get_property $pin arrival_min_rise] - $rise }]
  set late  [expr { [get_property $pin arrival_max_rise] - $rise }]
  if { $early > $late || $late > 1e6 } {
    error "no clock arrival at [get_full_name $pin]: $early to $late"
  }

  # Without a reference pin, a port delay on a generated clock counts from
  # that clock's arrival at the pin where it is defined, so that arrival is
  # taken off again
  set source_early 0.0
  set source_late  0.0
  if { [get_property $clock is_generated] } {
    set source [lindex [get_property $clock sources] 0]
    set source_early [expr { [get_property $source arrival_min_rise] - $rise }]
    set source_late  [expr { [get_property $source arrival_max_rise] - $rise }]
    if { $source_early > $source_late || $source_late > 1e6 } {
      error "no arrival of [get_full_name $clock] at [get_full_name $source]"
    }
  }
  dict set references $name pin [get_full_name $pin]
  dict set references $name early $early
  dict set references $name late $late
  dict set references $name source_early $source_early
  dict set references $name source_late $source_late
  puts [format "Reference %s %s %s %s: %s, early %.2f ps, late %.2f ps, clock source %.2f to %.2f ps" \
    $level $mode $corner [dict get $reference clock] [get_full_name $pin] $early $late $source_early $source_late]
}

# =============================================================================
# Resolved constraints
# =============================================================================

# A -reference_pin delay is an input's external delay after the reference
# register's clock arrival (late for -max, early for -min), and an output's
# external delay before it (early for -max, late for -min). The same delay
# counted from the clock's own arrival at its source is the number written.
proc resolved { command side budget reference } {
  dict with reference {
    switch $command,$side {
      set_input_delay,max  { return [expr { $budget + $late - $source_late }] }
      set_input_delay,min  { return [expr { $budget + $early - $source_early }] }
      set_output_delay,max { return [expr { $budget - $early + $source_early }] }
      set_output_delay,min { return [expr { $budget - $late + $source_late }] }
    }
  }
}

set lines [split [string trimright $text \n] \n]
while { [llength $lines] && [string match "#*" [lindex $lines 0]] } {
  set lines [lrange $lines 1 end]
}

set title [dict get { d2d_adapter "adapter top level" d2d_module "module partition" } $level]
set output [list \
  "# [string repeat - 78]" \
  "# [file tail $::env(SDC_OUT)]: $title, mode $mode, $corner corner" \
  "# [string repeat - 78]" \
  "" \
  "# Generated by scripts/handoff_constraints.tcl from constraints/${level}_$mode.sdc" \
  "# on the routed layout with its extracted parasitics. The port budgets of that" \
  "# file count from the clock arrival at a reference register of this layout." \
  "# Here that arrival at the $corner corner is added to each budget, less the" \
  "# clock's own arrival where it is defined, from which the timer counts a port" \
  "# delay when clocks are propagated."]

set block ""
set replaced 0
foreach line $lines {
  if { [regexp {^source\s+\S*sdc\.tcl\s*$} $line] } continue
  if { [regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line -> name] } {
    set reference [dict get $references $name]
    dict with reference {
      lappend output [format "# %s: reference %s, arrival %.2f ps early, %.2f ps late" $clock $pin $early $late]
      if { $source_late > 0.0 } {
        lappend output [format "# %s at its source: %.2f ps early, %.2f ps late, taken off the delays" $clock $source_early $source_late]
      }
    }
    continue
  }

  # The drivers are skipped only while timing views are written
  if { [regexp {^if\s+\{!\[info exists ::abstract_views\] \|\| !\$::abstract_views\}\s+\{\s*$} $line] } {
    set block abstract_views
    continue
  }
  if { $block eq "abstract_views" } {
    if { $line eq "\}" } {
      set block ""
    } else {
      lappend output [string trimleft $line]
    }
    continue
  }

  if { [regexp {^(set_(?:input|output)_delay)(\s+)\{\*\}\$(\w+)\s+-(max|min)\s+(-?[0-9.]+)(\s+.*)$} $line \
          -> command space name side budget rest] } {
    if { ![dict exists $references $name] } {
      error "$source_sdc: $name is not a budget reference: $line"
    }
    set reference [dict get $references $name]
    set value [resolved $command $side $budget $reference]
    lappend output [format "%s%s-clock %s -%s %8.2f%s" $command $space [dict get $reference clock] $side $value $rest]
    incr replaced
    continue
  }
  lappend output $line
}

# Anything left that only the sign-off installation can read stops the hand-off
set left {}
foreach line $output {
  if { [string match "#*" $line] } continue
  if { [regexp {at_mean_arrival|mean_clock_arrival|sdc\.tcl|\{\*\}|abstract_views|clock_tree_built|^\s*if\s} $line] } {
    lappend left $line
  }
}
if { [llength $left] } {
  error "unresolved lines in the constraints of $level $mode: [lrange $left 0 2]"
}

set file [open $::env(SDC_OUT) w]
puts $file [join $output \n]
close $file
puts "Resolved $level $mode $corner: $replaced port delays in $::env(SDC_OUT)"

# =============================================================================
# Port slacks as signed off
# =============================================================================

# With a reference register the timer credits the clock path that the
# launching register shares with it (reconvergence pessimism), which a number
# at the port cannot carry. The slacks are written without that credit, and
# the credit beside them.
set credited [port_slacks]
sta::set_crpr_enabled 0
set plain [port_slacks]
sta::set_crpr_enabled 1

set file [open $::env(SLACK_OUT) w]
puts $file "# port setup_slack hold_slack setup_credit hold_credit (ps), $level $mode $corner, without reconvergence credit"
set largest 0.0
set worst_port ""
dict for { port slacks } $plain {
  lassign $slacks setup hold
  lassign [expr { [dict exists $credited $port] ? [dict get $credited $port] : {INF INF} }] setup_credited hold_credited
  set credits {}
  foreach with [list $setup_credited $hold_credited] without [list $setup $hold] {
    set credit 0.0
    if { [finite $with] && [finite $without] } {
      set credit [expr { $with - $without }]
    }
    lappend credits [format %.2f $credit]
    if { $credit > $largest } {
      set largest $credit
      set worst_port $port
    }
  }
  puts $file [join [list $port $setup $hold {*}$credits] " "]
}
close $file
puts [format "Port slacks %s %s %s: %d ports in %s, reconvergence credit at most %.2f ps (%s)" \
  $level $mode $corner [dict size $plain] $::env(SLACK_OUT) $largest $worst_port]
