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

# =============================================================================
# Corridors across the partition column (east layout)
# =============================================================================

# Two strips of the east layout meet the rest of the grid along their own
# straps only: the east strip, east of the partitions, in the clock channel
# alone, and the channel beside the notch at the notch's foot alone, with no
# VSS bump over it. Their rows read up to 3.40% and 4.78% of static drop at
# sign-off (release 3.0 run). M7 can't join them sideways (no M7 shape may
# be wider than 0.64 um, M7.W.2), and M6 over the partitions is theirs,
# except in the insets along their north and south edges, where they have
# no M6 at all. ADAPTER_CORRIDORS lists M6 supply straps there, each
# "NET:Y1:Y2:X1:X2" in um, across the column from the channel to the die's
# east edge. Each is joined by V6 to every M7 strap of its net that crosses
# it, which the bumps feed, and by V5 to every M5 strap of its net. A
# corridor that meets an M6 strap of the grid at the same height replaces
# it, so that M6 stays in rectangles (LEF58_RECTONLY).
if { [info exists ::env(ADAPTER_CORRIDORS)] && $::env(ADAPTER_CORRIDORS) ne "" } {
  set tech [ord::get_db_tech]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  proc corridor_um { value } { format %.3f [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }] }

  # Wires and vias of a net as {sbox swire x1 y1 x2 y2}; vias by their layers
  proc corridor_shapes { net_name layer_name } {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via eq "NULL" } { set via [$box getBlockVia] }
          set name "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
        } else {
          set name [[$box getTechLayer] getName]
        }
        if { $name ne $layer_name } continue
        lappend found [list $box $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $found
  }

  # The grid's own via arrays, by the strap widths they join: M7 (0.544 um)
  # over M6 (0.288 um), and M6 over M5 (0.120 um)
  proc corridor_via { bottom top width height } {
    foreach net { VSS VDD } {
      foreach entry [corridor_shapes $net $bottom-$top] {
        lassign $entry box swire x1 y1 x2 y2
        set via [$box getBlockVia]
        if { $via eq "NULL" } continue
        if { $x2 - $x1 == [ord::microns_to_dbu $width] && $y2 - $y1 == [ord::microns_to_dbu $height] } {
          return $via
        }
      }
    }
    error "Corridors: no $bottom-$top via array of $width x $height um in the grid"
  }
  set via6 [corridor_via M6 M7 0.544 0.288]
  set via5 [corridor_via M5 M6 0.120 0.288]

  # Metal of the partitions' abstracts on M6, in the top's frame, which a
  # corridor must clear by 40 nm
  set partition_m6 {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getName] ne "d2d_module" } continue
    if { [$inst getOrient] ne "R0" } { error "Corridors: [$inst getName] is not in R0" }
    lassign [$inst getLocation] ox oy
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] { lappend boxes $geometry }
      }
    }
    foreach geometry [$master getObstructions] { lappend boxes $geometry }
    foreach geometry $boxes {
      if { [$geometry getTechLayer] ne $m6 } continue
      lappend partition_m6 [list [expr { $ox + [$geometry xMin] }] [expr { $oy + [$geometry yMin] }] \
                                 [expr { $ox + [$geometry xMax] }] [expr { $oy + [$geometry yMax] }]]
    }
  }
  set clearance [ord::microns_to_dbu 0.04]
  set spacing [ord::microns_to_dbu 0.096]

  foreach corridor $::env(ADAPTER_CORRIDORS) {
    lassign [split $corridor :] net y1 y2 x1 x2
    lassign [lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }] cx1 cy1 cx2 cy2
    set other [expr { $net eq "VSS" ? "VDD" : "VSS" }]
    foreach box $partition_m6 {
      lassign $box bx1 by1 bx2 by2
      if { $bx1 < $cx2 && $bx2 > $cx1 && $by1 < $cy2 + $clearance && $by2 > $cy1 - $clearance } {
        error "Corridors: $corridor comes within 40 nm of a partition's M6 at ([join [lmap v $box { corridor_um $v }] { }])"
      }
    }
    # The grid's M6 of the other net must keep its spacing; of the same net
    # at the same height, it is taken into the corridor
    set merged 0
    foreach entry [corridor_shapes $other M6] {
      lassign $entry box swire bx1 by1 bx2 by2
      if { $bx1 < $cx2 + $spacing && $bx2 > $cx1 - $spacing && $by1 < $cy2 + $spacing && $by2 > $cy1 - $spacing } {
        error "Corridors: $corridor comes within spacing of the $other strap at ([join [lmap v [list $bx1 $by1 $bx2 $by2] { corridor_um $v }] { }])"
      }
    }
    set swire ""
    foreach entry [corridor_shapes $net M6] {
      lassign $entry box strap_swire bx1 by1 bx2 by2
      if { $by1 == $cy1 && $by2 == $cy2 } {
        set cx1 [expr { min($cx1, $bx1) }]
        set cx2 [expr { max($cx2, $bx2) }]
        set swire $strap_swire
        odb::dbSBox_destroy $box
        incr merged
      } elseif { $bx1 < $cx2 + $spacing && $bx2 > $cx1 - $spacing && $by1 < $cy2 + $spacing && $by2 > $cy1 - $spacing } {
        error "Corridors: $corridor overlaps the $net strap at ([join [lmap v [list $bx1 $by1 $bx2 $by2] { corridor_um $v }] { }]) at another height"
      }
    }
    if { $swire eq "" } {
      set swire [lindex [[$block findNet $net] getSWires] 0]
    }
    odb::dbSBox_create $swire $m6 $cx1 $cy1 $cx2 $cy2 STRIPE
    set centre_y [expr { ($cy1 + $cy2) / 2 }]

    # Cuts to the straps of the net that cross it, where the grid has none
    set cuts { M7 0 M5 0 }
    foreach { layer via width } [list M7 $via6 0.544 M5 $via5 0.120] {
      set existing [corridor_shapes $net [expr { $layer eq "M7" ? "M6-M7" : "M5-M6" }]]
      foreach entry [corridor_shapes $net $layer] {
        lassign $entry box strap_swire bx1 by1 bx2 by2
        if { $bx1 < $cx1 || $bx2 > $cx2 || $by1 > $cy1 || $by2 < $cy2 } continue
        if { $bx2 - $bx1 != [ord::microns_to_dbu $width] } {
          error "Corridors: the $net strap of $layer at x [corridor_um $bx1] is not $width um wide"
        }
        set centre_x [expr { ($bx1 + $bx2) / 2 }]
        set taken 0
        foreach cut $existing {
          lassign $cut vbox vswire vx1 vy1 vx2 vy2
          if { $vx1 < $centre_x && $vx2 > $centre_x && $vy1 < $centre_y && $vy2 > $centre_y } { set taken 1 }
        }
        if { $taken } continue
        set via_box [$via getBBox]
        odb::dbSBox_create $swire $via [expr { $centre_x - ([$via_box xMin] + [$via_box xMax]) / 2 }] \
          [expr { $centre_y - ([$via_box yMin] + [$via_box yMax]) / 2 }] STRIPE
        dict incr cuts $layer
      }
    }
    puts "Corridors: $net M6 y [corridor_um $cy1] to [corridor_um $cy2], x [corridor_um $cx1] to [corridor_um $cx2], [dict get $cuts M7] V6 and [dict get $cuts M5] V5 arrays[expr { $merged ? ", $merged grid straps taken in" : "" }]"
  }
}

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
