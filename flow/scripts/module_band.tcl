# -----------------------------------------------------------------------------
# module_band.tcl: north M6 band kept for the top's nets
# -----------------------------------------------------------------------------

# Signal blockages fill the gaps between the M6 straps, so the straps stay
# and the partition routes no signal of its own on M6 in the band. The east
# layout's band lies along the west edge (M6_WEST_BAND um deep) and crosses
# every strap. It starts at the core's edge, so that the M6 pins in the
# margin stay reachable from inside.
set block  [ord::get_db_block]
set die    [$block getDieArea]
if { [info exists ::env(M6_WEST_BAND)] && $::env(M6_WEST_BAND) ne "" && $::env(M6_WEST_BAND) > 0 } {
  set band_left [[$block getCoreArea] xMin]
  set band_right [expr { [$die xMin] + [ord::microns_to_dbu $::env(M6_WEST_BAND)] }]
  set m6 [[ord::get_db_tech] findLayer M6]
  set straps {}
  foreach net_name { VDD VSS } {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box getTechLayer] eq $m6 && [$box xMin] < $band_right && [$box getDX] > [$box getDY] } {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set gap_bottom [$die yMin]
  set blockages 0
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap strap_bottom strap_top
    if { $strap_bottom > $gap_bottom } {
      odb::dbObstruction_create $block $m6 $band_left $gap_bottom $band_right $strap_bottom
      incr blockages
    }
    set gap_bottom [expr { max($gap_bottom, $strap_top) }]
  }
  if { $gap_bottom < [$die yMax] } {
    odb::dbObstruction_create $block $m6 $band_left $gap_bottom $band_right [$die yMax]
    incr blockages
  }
  puts "M6 band: $blockages signal blockages between [llength $straps] straps from x = [ord::dbu_to_microns $band_left] to [ord::dbu_to_microns $band_right] um"
  return
}
set band_bottom [expr { [$die yMax] - [ord::microns_to_dbu $::env(M6_BAND_HEIGHT)] }]
set m6 [[ord::get_db_tech] findLayer M6]

set straps {}
foreach net_name { VDD VSS } {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] eq $m6 && [$box yMax] > $band_bottom && [$box getDX] > [$box getDY] } {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}

set gap_bottom $band_bottom
set blockages 0
foreach strap [lsort -integer -index 0 $straps] {
  lassign $strap strap_bottom strap_top
  if { $strap_bottom > $gap_bottom } {
    odb::dbObstruction_create $block $m6 [$die xMin] $gap_bottom [$die xMax] $strap_bottom
    incr blockages
  }
  set gap_bottom [expr { max($gap_bottom, $strap_top) }]
}
if { $gap_bottom < [$die yMax] } {
  odb::dbObstruction_create $block $m6 [$die xMin] $gap_bottom [$die xMax] [$die yMax]
  incr blockages
}
puts "M6 band: $blockages signal blockages between [llength $straps] straps above y = [ord::dbu_to_microns $band_bottom] um"
