# -----------------------------------------------------------------------------
# pin_order.tcl: pin name, side, layer and position of a layout
# -----------------------------------------------------------------------------

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]

# The side is the nearest edge of the bounding box; a pin in the notch of
# an L-shaped outline lies on none of them and faces the notch
proc side { box die } {
  set distances [list \
    west  [expr { [$box xMin] - [$die xMin] }] \
    east  [expr { [$die xMax] - [$box xMax] }] \
    south [expr { [$box yMin] - [$die yMin] }] \
    north [expr { [$die yMax] - [$box yMax] }]]
  set best ""
  set nearest 1e18
  foreach { name distance } $distances {
    if { $distance < $nearest } {
      set best $name
      set nearest $distance
    }
  }
  if { $nearest > 0 } {
    return notch
  }
  return $best
}

set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      lappend rows [list [$bterm getName] [side $box $die] [[$box getTechLayer] getName] \
        [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]]]
    }
  }
}

set file [open $::env(PIN_CSV) w]
puts $file "pin,side,layer,x_um,y_um"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $file [join $row ,]
}
close $file
puts "Pin order: [llength $rows] pin shapes in $::env(PIN_CSV)"
