# -----------------------------------------------------------------------------
# module_band.tcl: north M6 band kept for the top's nets
# -----------------------------------------------------------------------------

# Signal blockages fill the gaps between the M6 straps, so the straps stay
# and the partition routes no signal of its own on M6 in the band.
set block  [ord::get_db_block]
set die    [$block getDieArea]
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
