# -----------------------------------------------------------------------------
# handoff_readback.tcl: hand-off netlist, timing views and constraints read back
# -----------------------------------------------------------------------------

# Exits 1 if any check fails. Settings from the environment: LEVEL, MODE,
# CORNER, HANDOFF_DIR, SLACK_IN (the port slacks that the layout's session
# wrote with the constraints) and LEF_PINS (the abstract's pins, written by
# the layout read-back). Nothing of the sign-off installation is read.
# HANDOFF_SUFFIX (_east) reads the views of both levels under their names
# with the suffix, as the rename script writes them.

set level     $::env(LEVEL)
set mode      $::env(MODE)
set corner    $::env(CORNER)
set handoff   $::env(HANDOFF_DIR)
set platform  $::env(FLOW_HOME)/platforms/asap7
set suffix    [expr { [info exists ::env(HANDOFF_SUFFIX)] ? $::env(HANDOFF_SUFFIX) : "" }]
set design    $level$suffix
set partition d2d_module$suffix

set failures 0
proc check { name passed detail } {
  puts [format "%s  %-24s %s" [expr { $passed ? "PASS" : "FAIL" }] $name $detail]
  if { !$passed } {
    incr ::failures
  }
}
proc figure { name value } {
  puts [format "      %-24s %s" $name $value]
}

# The parasitics are written at the slow and fast corners only. The kit has
# one set of extraction rules, so both are the same and typical reads slow.
set spef_corner [dict get { slow slow typical slow fast fast } $corner]
set files [dict create \
  netlist     $handoff/$design.v \
  view        $handoff/${design}_$corner.lib \
  parasitics  $handoff/${design}_$spef_corner.spef \
  constraints $handoff/${design}_${mode}_$corner.sdc \
  slacks      $::env(SLACK_IN) \
  abstract    $::env(LEF_PINS)]
if { $level eq "d2d_adapter" } {
  dict set files partition $handoff/${partition}_$corner.lib
}
set missing {}
dict for { name file } $files {
  if { ![file readable $file] } {
    lappend missing "$name $file"
  }
}
check "files" [expr { ![llength $missing] }] \
  [expr { [llength $missing] ? "missing: $missing" : "[dict size $files] files of $design at $corner" }]
if { [llength $missing] } {
  exit 1
}

# =============================================================================
# Libraries and netlist
# =============================================================================

# Cell libraries of the kit, the SRAM's typical view for every corner and,
# at the top, the partition's view from the hand-off
suppress_msg 1212
set corner_tag [dict get { slow SS typical TT fast FF } $corner]
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${corner_tag}_nldm_2*.lib*]] {
  read_liberty $file
}
if { $level eq "d2d_adapter" } {
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty [dict get $files partition]
}

read_verilog [dict get $files netlist]
set linked [expr { ![catch { link_design $design } message] }]
check "netlist links" $linked [expr { $linked ? "top $design" : $message }]
if { !$linked } {
  exit 1
}

set cells [get_cells -hierarchical *]
set unbound {}
set masters {}
foreach cell $cells {
  if { [get_property $cell is_hierarchical] } continue
  if { [get_property $cell liberty_cell] in { "" NULL } } {
    lappend unbound [get_full_name $cell]
  } else {
    dict incr masters [get_property $cell ref_name]
  }
}
check "cells have views" [expr { ![llength $unbound] }] \
  [expr { [llength $unbound] ? "[llength $unbound] without: [lrange $unbound 0 3]" : "[llength $cells] cells of [dict size $masters] kinds" }]
foreach macro [list $partition fakeram_256x128] {
  if { [dict exists $masters $macro] } {
    figure "macro $macro" "[dict get $masters $macro] placed"
  }
}

# =============================================================================
# Timing view against netlist and abstract
# =============================================================================

# The level's own view must carry exactly the netlist's ports, with their
# directions, and the abstract's pins
read_liberty [dict get $files view]
set view_cell [get_lib_cells -quiet ${design}_$corner/$design]
set view_pins {}
if { [llength $view_cell] } {
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    if { [$pin is_bus] || [$pin is_pwr_gnd] } continue
    dict set view_pins [get_name $pin] [get_property $pin direction]
  }
}
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
set lef_pins {}
set file [open [dict get $files abstract]]
foreach line [split [read $file] \n] {
  if { [regexp {^(\S+)\s+(\S+)\s+(\S+)} $line -> name direction use] && $use eq "SIGNAL" } {
    dict set lef_pins $name [string tolower $direction]
  }
}
close $file

set differ {}
dict for { name direction } $ports {
  if { ![dict exists $view_pins $name] } {
    lappend differ "$name not in the view"
  } elseif { [dict get $view_pins $name] ne $direction } {
    lappend differ "$name $direction in the netlist, [dict get $view_pins $name] in the view"
  }
  if { ![dict exists $lef_pins $name] } {
    lappend differ "$name not in the abstract"
  } elseif { [dict get $lef_pins $name] ne $direction } {
    lappend differ "$name $direction in the netlist, [dict get $lef_pins $name] in the abstract"
  }
}
foreach name [concat [dict keys $view_pins] [dict keys $lef_pins]] {
  if { ![dict exists $ports $name] } {
    lappend differ "$name not in the netlist"
  }
}
set differ [lsort -unique $differ]
check "view and abstract pins" [expr { [llength $view_cell] && ![llength $differ] }] \
  [expr { ![llength $view_cell] ? "no cell $design in [dict get $files view]" : \
          [llength $differ] ? "[llength $differ] differences: [lrange $differ 0 3]" : \
          "[dict size $ports] ports in netlist, view and abstract" }]

# =============================================================================
# Parasitics
# =============================================================================

# A driver whose net has no load has no wire to annotate
read_spef [dict get $files parasitics]
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
set loadless 0
set counted 0
foreach line [split $text \n] {
  if { [regexp {^Found (\d+) (?:partially )?unannotated drivers} $line -> count] } {
    incr counted
  } elseif { [regexp {^\s+(\S+)$} $line -> name] } {
    set pin [get_pins -quiet $name]
    if { ![llength $pin] } {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr { [llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0 }]
    if { [llength $pin] && $loads == 0 } {
      incr loadless
    } else {
      lappend unannotated $name
    }
  }
}
check "nets annotated" [expr { $counted == 2 && ![llength $unannotated] }] \
  [expr { $counted != 2 ? "annotation report not understood" : \
          [llength $unannotated] ? "[llength $unannotated] drivers without parasitics: [lrange $unannotated 0 3]" : \
          "every driver with a load, $loadless drivers without a load" }]

# =============================================================================
# Constraints
# =============================================================================

# Each pattern of each query is tried alone while the constraints are read,
# so one that finds nothing is caught even beside others that match
set unmatched {}
foreach command { get_ports get_pins get_cells get_nets get_clocks get_lib_cells } {
  rename $command _readback_$command
  proc $command { args } [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for { set index 0 } { $index < [llength $args] } { incr index } {
      set word [lindex $args $index]
      if { $word in { -filter -of_objects } } {
        lappend options $word [lindex $args [incr index]]
      } elseif { [string match -* $word] } {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if { "-quiet" ni $options && "-of_objects" ni $options } {
      foreach pattern $patterns {
        if { ![llength [_readback_COMMAND -quiet {*}$options [list $pattern]]] } {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    # The timer's warning reads this frame's command as a list, which an
    # expanded argument is not
    return [eval [linsert $args 0 _readback_COMMAND]]
  }]
}
set read_ok [expr { ![catch { read_sdc [dict get $files constraints] } message] }]
foreach command { get_ports get_pins get_cells get_nets get_clocks get_lib_cells } {
  rename $command {}
  rename _readback_$command $command
}
check "constraints read" $read_ok [expr { $read_ok ? [file tail [dict get $files constraints]] : $message }]
check "constraints match" [expr { $read_ok && ![llength $unmatched] }] \
  [expr { [llength $unmatched] ? "[llength $unmatched] patterns find nothing: [lrange $unmatched 0 3]" : \
          !$read_ok ? "not read to the end" : "every pattern finds an object" }]
if { !$read_ok } {
  exit 1
}
set_propagated_clock [all_clocks]

# A partition's view holds the checks of both modes, so in one mode its clock
# pins of the other are held by case analysis and their checks have no clock.
# Such a pin is accepted only while it is held, and an endpoint that it
# leaves unconstrained only if another clock times it, for setup or hold, or
# if every check of the endpoint is against a held clock pin.
proc held_checks { name } {
  set pin [get_pins -quiet $name]
  if { ![llength $pin] } {
    return 0
  }
  set checks 0
  foreach edge [get_timing_edges -to $pin] {
    if { [$edge role] eq "wire" || [$edge role] eq "combinational" } continue
    if { [sta::pin_sim_logic_value [$edge from_pin]] ni { 0 1 } } {
      return 0
    }
    incr checks
  }
  return [expr { $checks > 0 }]
}

with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set sections {}
set section ""
foreach line [split $text \n] {
  if { [regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section] } {
    dict set sections $section {}
  } elseif { $section ne "" && [regexp {^\s+(\S+)$} $line -> item] } {
    dict lappend sections $section $item
  } elseif { [string trim $line] ne "" } {
    dict set sections $line {}
    set section ""
  }
}
set held {}
set timed_elsewhere 0
set unexplained {}
dict for { section items } $sections {
  if { $section eq "unclocked register/latch pins" } {
    foreach item $items {
      set pin [get_pins -quiet $item]
      if { [llength $pin] && [sta::pin_sim_logic_value $pin] in { 0 1 } } {
        lappend held $item
      } else {
        lappend unexplained "unclocked $item"
      }
    }
  } elseif { $section eq "unconstrained endpoints" } {
    set timed {}
    set pins [get_pins -quiet $items]
    if { [llength $pins] } {
      foreach path_end [find_timing_paths -to $pins -path_delay min_max -group_path_count [llength $items] -endpoint_path_count 1] {
        dict set timed [get_full_name [$path_end pin]] 1
      }
    }
    foreach item $items {
      if { [dict exists $timed $item] } {
        incr timed_elsewhere
      } elseif { [held_checks $item] } {
        lappend held $item
      } else {
        lappend unexplained "unconstrained $item"
      }
    }
  } else {
    lappend unexplained $section
  }
}
check "setup checks" [expr { ![llength $unexplained] }] \
  [expr { [llength $unexplained] ? "[llength $unexplained] findings: [lrange $unexplained 0 3]" : \
          "every endpoint constrained and clocked, [llength $held] pins checked only against held clocks,\
           $timed_elsewhere endpoints timed by another clock beside them" }]

# =============================================================================
# Port slacks against the layout's session
# =============================================================================

# The layout's own session has checked that the resolved numbers time every
# port as the budgets did. This timer calculates delays its own way, so its
# distance from those slacks is given, not judged.
set expected {}
set file [open [dict get $files slacks]]
foreach line [split [read $file] \n] {
  if { [regexp {^#|^\s*$} $line] } continue
  dict set expected [lindex $line 0] [lrange $line 1 2]
}
close $file

proc finite { value } {
  expr { [string is double -strict $value] && abs($value) < 1e20 }
}
sta::set_crpr_enabled 0
set compared 0
set worst 0.0
set worst_port ""
set missing {}
dict for { name slacks } $expected {
  set port [get_ports -quiet $name]
  if { ![llength $port] } {
    lappend missing $name
    continue
  }
  foreach property { slack_max slack_min } want $slacks {
    set have [get_property $port $property]
    if { [finite $want] && [finite $have] } {
      set gap [expr { $have - $want }]
      if { abs($gap) > abs($worst) } {
        set worst $gap
        set worst_port "$name $property"
      }
      incr compared
    } elseif { [finite $want] != [finite $have] } {
      lappend missing "$name $property"
    }
  }
}
check "ports timed" [expr { $compared > 0 && ![llength $missing] }] \
  [expr { [llength $missing] ? "[llength $missing] ports timed in one tool only: [lrange $missing 0 3]" : \
          "$compared port slacks, as many as on the layout" }]
figure "against the layout" [format "largest difference %+.1f ps (%s)" $worst $worst_port]
sta::set_crpr_enabled 1

# =============================================================================
# Figures
# =============================================================================

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
figure "worst setup, hold" [format "%.1f ps, %.1f ps" [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
set negative {}
dict for { name slacks } $expected {
  set port [get_ports -quiet $name]
  if { ![llength $port] } continue
  foreach property { slack_max slack_min } {
    set value [get_property $port $property]
    if { [finite $value] && $value < 0 } {
      lappend negative [format "%s %s %.1f" $name $property $value]
    }
  }
}
figure "ports below zero" "[llength $negative] [lrange [lsort -real -index 2 $negative] 0 2]"

puts "Read-back $design $mode $corner: [expr { $failures ? "FAIL, $failures checks" : "PASS" }]"
exit [expr { $failures ? 1 : 0 }]
