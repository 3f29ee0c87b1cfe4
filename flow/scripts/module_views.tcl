# -----------------------------------------------------------------------------
# module_views.tcl: partition timing view and abstract
# -----------------------------------------------------------------------------

# One corner per session (CORNER: slow, typical or fast). With several
# corners loaded, every view would get the slow clock-to-output. The slow
# session also writes the abstract.

set platform    $::env(FLOW_HOME)/platforms/asap7
set corner      $::env(CORNER)
set view_dir    $::env(VIEW_DIR)
set constraints [file normalize [file dirname [info script]]/../../constraints]

set corner_tag [dict get { slow SS typical TT fast FF } $corner]
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${corner_tag}_nldm_2*.lib*]] {
  read_liberty $file
}
read_db $::env(LAYOUT_DB)

# =============================================================================
# Constraints of both modes, without drivers
# =============================================================================

# The view writer would count a port's driving cell into every arc, so the
# constraints are read with abstract_views set, after extraction, so that the
# mean clock arrival exists. The extraction is handed to the timer
# (-for_timing): without it the view was timed without wires and gave the
# top about 45 ps too little clock latency into the partition.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set ::abstract_views 1
set ::clock_tree_built 1
read_sdc $constraints/d2d_module_func.sdc
read_sdc $constraints/d2d_module_views.sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Timing view
# =============================================================================

set lib_file $view_dir/d2d_module_$corner.lib
write_timing_model -library_name d2d_module_$corner -cell_name d2d_module $lib_file

# Both modes must be in the view: the scan ports and the half-rate ports are
# timed against scan_clk as well as against the functional clocks
set file [open $lib_file]
set text [read $file]
close $file
set related {}
foreach { match pin } [regexp -all -inline {related_pin\s*:\s*"?([A-Za-z_]+)} $text] {
  dict incr related $pin
}
foreach clock { clk_link scan_clk } {
  if { ![dict exists $related $clock] } {
    error "the $corner view has no arc related to $clock"
  }
}
puts "View $corner: $lib_file, arcs related to [join [lmap { pin count } $related { format "%s %d" $pin $count }] {, }]"

if { $corner ne "slow" } {
  exit
}

# =============================================================================
# Abstract
# =============================================================================

# The M6 blockages of the north band keep the partition's own signals out
# of it. They are taken out of the abstract, so the top can route over the
# band between the supply straps.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set removed 0
foreach obstruction [$block getObstructions] {
  if { [[$obstruction getBBox] getTechLayer] eq $m6 } {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}

set lef_file $view_dir/d2d_module.lef
write_abstract_lef $lef_file

# West band of the east layout: in it, M6 obstructions may only cover the
# supply straps; wires east of it may reach into it by less than a pitch
if { [info exists ::env(M6_WEST_BAND)] && $::env(M6_WEST_BAND) ne "" && $::env(M6_WEST_BAND) > 0 } {
  set die [$block getDieArea]
  set m6_pitch [ord::dbu_to_microns [$m6 getPitch]]
  set band_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set band_right [expr { [ord::dbu_to_microns [$die xMin]] + $::env(M6_WEST_BAND) }]
  set spans {}
  foreach net_name { VDD VSS } {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box getTechLayer] eq $m6 && [$box getDX] > [$box getDY] } {
          lappend spans [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
      }
    }
  }
  set merged {}
  foreach strap [lsort -real -index 0 $spans] {
    lassign $strap low high
    if { [llength $merged] && $low <= [lindex $merged end 1] + 0.1 } {
      lset merged end 1 [expr { max($high, [lindex $merged end 1]) }]
    } else {
      lappend merged [list $low $high]
    }
  }
  set spans $merged
  set file [open $lef_file]
  set in_obstruction 0
  set layer ""
  set blocked_spans {}
  set stray {}
  foreach line [split [read $file] \n] {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obstruction 1
    } elseif { $in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    } elseif { $in_obstruction && $layer eq "M6" && [regexp {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1] } {
      if { min($x0, $x1) >= $band_right - $m6_pitch || max($x0, $x1) <= $band_left } continue
      set on_strap 0
      foreach span $spans {
        if { min($y0, $y1) >= [lindex $span 0] - 0.001 && max($y0, $y1) <= [lindex $span 1] + 0.001 } {
          set on_strap 1
        }
      }
      if { !$on_strap } {
        lappend stray $line
      }
      lappend blocked_spans [list [expr { min($y0, $y1) }] [expr { max($y0, $y1) }]]
    } elseif { [regexp {^\s*END\s*$} $line] } {
      set in_obstruction 0
    }
  }
  close $file
  set blocked 0.0
  set reach -1e9
  foreach span [lsort -real -index 0 $blocked_spans] {
    lassign $span low high
    set low [expr { max($low, $reach) }]
    if { $high > $low } {
      set blocked [expr { $blocked + $high - $low }]
    }
    set reach [expr { max($reach, $high) }]
  }
  if { [llength $stray] } {
    error "the abstract blocks M6 in the west band off the straps: [lrange $stray 0 3]"
  }
  set height [ord::dbu_to_microns [$die dy]]
  puts [format "View abstract: %s, %d band blockages taken out, M6 from x = %.2f to %.2f um open but for the straps (%.0f%% of the band)" \
    $lef_file $removed $band_left $band_right [expr { 100.0 * (1.0 - $blocked / $height) }]]
  exit
}

# A layout without a band closes M6 like the layers below it
if { $::env(M6_BAND_HEIGHT) == 0 } {
  puts "View abstract: $lef_file, no M6 band"
  exit
}

# In the band, M6 obstructions may only cover the supply straps, whose pairs
# of VDD and VSS the abstract merges into one shape. Wires below the band may
# reach into it by less than one track pitch, as grown by the abstract.
set die [$block getDieArea]
set m6_pitch [ord::dbu_to_microns [$m6 getPitch]]
set band_bottom [expr { [ord::dbu_to_microns [$die yMax]] - $::env(M6_BAND_HEIGHT) }]
set straps {}
foreach net_name { VDD VSS } {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] eq $m6 && [$box getDX] > [$box getDY] } {
        lappend straps [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
}
set spans {}
foreach strap [lsort -real -index 0 $straps] {
  lassign $strap low high
  if { [llength $spans] && $low <= [lindex $spans end 1] + 0.1 } {
    lset spans end 1 [expr { max($high, [lindex $spans end 1]) }]
  } else {
    lappend spans [list $low $high]
  }
}

set file [open $lef_file]
set in_obstruction 0
set layer ""
set blocked_spans {}
set stray {}
foreach line [split [read $file] \n] {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstruction 1
  } elseif { $in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
  } elseif { $in_obstruction && $layer eq "M6" && [regexp {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1] } {
    if { max($y0, $y1) <= $band_bottom + $m6_pitch } continue

    # A wire below the band that the abstract merges with a strap across the
    # band's edge blocks no band track, so only the part inside is judged
    set low [expr { max(min($y0, $y1), $band_bottom + $m6_pitch) }]
    set on_strap 0
    foreach span $spans {
      if { $low >= [lindex $span 0] - 0.001 && max($y0, $y1) <= [lindex $span 1] + 0.001 } {
        set on_strap 1
      }
    }
    if { !$on_strap } {
      lappend stray $line
    }
    lappend blocked_spans [list $low [expr { max($y0, $y1) }]]
  } elseif { [regexp {^\s*END\s*$} $line] } {
    set in_obstruction 0
  }
}
close $file
# Height of the band that the obstructions cover, overlaps counted once
set blocked 0.0
set reach -1e9
foreach span [lsort -real -index 0 $blocked_spans] {
  lassign $span low high
  set low [expr { max($low, $reach) }]
  if { $high > $low } {
    set blocked [expr { $blocked + $high - $low }]
  }
  set reach [expr { max($reach, $high) }]
}

if { [llength $stray] } {
  error "the abstract blocks M6 in the north band off the straps: [lrange $stray 0 3]"
}
puts [format "View abstract: %s, %d band blockages taken out, M6 above y = %.2f um open but for the straps (%.0f%% of the band)" \
  $lef_file $removed $band_bottom [expr { 100.0 * (1.0 - $blocked / $::env(M6_BAND_HEIGHT)) }]]
