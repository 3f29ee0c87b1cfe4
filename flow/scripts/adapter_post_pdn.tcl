# -----------------------------------------------------------------------------
# adapter_post_pdn.tcl: reopen M5 and M6 over the partitions
# -----------------------------------------------------------------------------

# Removes the obstructions that adapter_pdn.tcl put over the partitions for
# the grid alone, so the top's signals may cross their M6 bands
set block [ord::get_db_block]
set partition_boxes {}
set m6_gap [ord::microns_to_dbu [expr { [info exists ::env(ADAPTER_M6_PARTITION_GAP)] ? $::env(ADAPTER_M6_PARTITION_GAP) : 0 }]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "d2d_module" } continue
  set box [$inst getBBox]
  lappend partition_boxes [list M5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend partition_boxes [list M6 [expr { [$box xMin] - $m6_gap }] [$box yMin] [expr { [$box xMax] + $m6_gap }] [$box yMax]]
}

set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] ni { M5 M6 } } continue
  if { [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $partition_boxes } {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if { $removed != [llength $partition_boxes] } {
  error "removed $removed grid obstructions, expected [llength $partition_boxes]"
}
puts "Grid: $removed obstructions over the partitions removed"

# Rails and straps that end on the die edge become pins as well, so the pins
# are made anew from the M7 straps, which are the top's supply pins
set m7 [[ord::get_db_tech] findLayer M7]
foreach net_name { VDD VSS } {
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set straps 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] ne $m7 } continue
      odb::dbBox_create $bpin $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr straps
    }
  }
  $bpin setPlacementStatus FIRM
  puts "Grid: $net_name pins on $straps M7 straps"
}

# scan_clk is held in mode func, so timing-driven placement saw its bare net
# as a long constant wire and kept a string of repeaters along it, from the
# port through all four partitions' pins (adapter-route-4). The scan tree
# script then took the first repeater for a load of the top's multiplexers,
# and every partition came behind the top's delay stages. The net is held
# from here on and is buffered only by adapter_scan_tree.tcl.
set scan_net [[$block findBTerm scan_clk] getNet]
$scan_net setDoNotTouch 1
puts "Scan: scan_clk held with [llength [$scan_net getITerms]] loads"

# The south edge holds the PHY pins on M3 and M5, so the grid's via stacks
# reach the ground rail of the bottom row at two M5 straps only; the
# rest of that rail is fed along its own M1 and M2 from the west. The output
# buffers that the tree stage legalized into the bottom row (495 in
# adapter-route-6) then read up to 440 mV of ground drop in the project's
# own estimate, against 10 mV one row up. The bottom row takes no cells
# beyond its taps and end caps, which draw no current: the blockages fill
# the gaps between them, since the placer's check fails on a fixed cell under
# a blockage.
set row_bottom [[$block getCoreArea] yMin]
set row_top [expr { $row_bottom + [ord::microns_to_dbu 0.27] }]
set fixed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$box yMin] >= $row_top || [$inst getPlacementStatus] ni { FIRM LOCKED } } continue
  lappend fixed [list [$box xMin] [$box xMax]]
}
set at 0
set gaps 0
foreach span [lsort -integer -index 0 $fixed] {
  lassign $span low high
  if { $low > $at } {
    odb::dbBlockage_create $block $at $row_bottom $low $row_top
    incr gaps
  }
  set at [expr { max($at, $high) }]
}
set die_right [[$block getDieArea] xMax]
if { $at < $die_right } {
  odb::dbBlockage_create $block $at $row_bottom $die_right $row_top
  incr gaps
}
puts "Grid: bottom row kept free of cells by $gaps blockages between its [llength $fixed] taps and end caps"

# =============================================================================
# Notch
# =============================================================================

# The grid's straps and their vias are cut back short of the foot by the
# largest minimum spacing of its layers, and nothing of the block may be
# left in it
set ::env(NOTCH_KEEPOUT) 0.1
set ::env(NOTCH_STRICT) 1
source [file dirname [info script]]/adapter_notch_straps.tcl
