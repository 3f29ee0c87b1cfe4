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
# Joints to the partitions' grid (east layout)
# =============================================================================

# Two strips of the east layout join the rest of the grid along their own
# straps only: the east strip, east of the partitions, meets the grid only
# in the clock channel, and the channel beside the notch only at the notch's
# foot, with no VSS bump over it. Their rows read up to 3.40% and 4.78% of
# static drop at sign-off (release 3.0 run). The partitions' M6 supply pins
# run across each partition at 5.4 um, joined by the top's M7 straps and
# fed by the bumps above them. A VSS strap of M7 is widened over each seam
# between such a strip and the partitions, and V6 cuts join it to each VSS
# pin of the partitions beside it. Only one net can cross a seam on M7, the
# only layer that the top owns there; the strip's VDD strap is widened
# instead, up to the die's edge.
if { [info exists ::env(ADAPTER_SEAMS)] && $::env(ADAPTER_SEAMS) ne "" } {
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  proc seam_um { value } { format %.3f [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }] }

  # M7 boxes and V6 vias of a net: {sbox swire x1 y1 x2 y2}
  proc seam_boxes { net_name kind } {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { $kind eq "strap" } {
          if { [$box isVia] || [[$box getTechLayer] getName] ne "M7" } continue
        } else {
          if { ![$box isVia] } continue
          set via [$box getTechVia]
          if { $via eq "NULL" } { set via [$box getBlockVia] }
          if { [[$via getTopLayer] getName] ne "M7" } continue
        }
        lappend found [list $box $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $found
  }

  # The cut array that the grid puts between an M7 strap and a partition's
  # M6 pin, 0.544 x 0.288 um, and where its origin lies in its box
  set partition_via ""
  foreach entry [seam_boxes VSS via] {
    lassign $entry box swire x1 y1 x2 y2
    set via [$box getBlockVia]
    if { $via eq "NULL" || [[$via getBottomLayer] getName] ne "M6" } continue
    if { $x2 - $x1 == [ord::microns_to_dbu 0.544] && $y2 - $y1 == [ord::microns_to_dbu 0.288] } {
      set partition_via $via
      set via_box [$via getBBox]
      set via_dx [expr { -[$via_box xMin] }]
      set via_dy [expr { -[$via_box yMin] }]
      break
    }
  }
  if { $partition_via eq "" } {
    error "Seams: no V6 array of 0.544 x 0.288 um on the partitions' VSS pins"
  }
  set via_w [ord::microns_to_dbu 0.544]
  set inset [ord::microns_to_dbu 0.01]
  set margin [ord::microns_to_dbu 0.054]
  set vss_swire ""
  foreach swire [[$block findNet VSS] getSWires] { set vss_swire $swire; break }

  foreach seam $::env(ADAPTER_SEAMS) {
    lassign [split $seam :] side names
    set names [split $names ,]
    set insts [lmap name $names { $block findInst $name }]
    set ylo [tcl::mathfunc::min {*}[lmap inst $insts { [$inst getBBox] yMin }]]
    set yhi [tcl::mathfunc::max {*}[lmap inst $insts { [$inst getBBox] yMax }]]
    set edge [[[lindex $insts 0] getBBox] [expr { $side eq "west" ? "xMin" : "xMax" }]]

    # The partitions' VSS pins, in the top's frame (every instance in R0)
    set pins {}
    foreach inst $insts {
      if { [$inst getOrient] ne "R0" } { error "Seams: [$inst getName] is not in R0" }
      lassign [$inst getLocation] ox oy
      foreach mpin [[[$inst getMaster] findMTerm VSS] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if { [$geometry getTechLayer] ne $m6 } continue
          lappend pins [list [expr { $ox + [$geometry xMin] }] [expr { $oy + [$geometry yMin] }] \
                             [expr { $ox + [$geometry xMax] }] [expr { $oy + [$geometry yMax] }]]
        }
      }
    }
    if { ![llength $pins] } { error "Seams: no M6 VSS pins on $names" }
    # The cuts stand 10 nm inside the pins' end nearest the seam
    if { $side eq "west" } {
      set pin_end [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 0 }]]
      set via_x1 [expr { $pin_end + $inset }]
    } else {
      set pin_end [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 2 }]]
      set via_x1 [expr { $pin_end - $inset - $via_w }]
    }

    # The strip's VSS strap nearest the seam, outside the partitions. M7
    # takes rectangles only (RECTONLY), so the strap is widened over its
    # whole length, which covers the partitions' column.
    set strap ""
    foreach entry [seam_boxes VSS strap] {
      lassign $entry box swire x1 y1 x2 y2
      if { $y1 > $ylo || $y2 < $yhi } continue
      if { $side eq "west" && $x2 <= $edge && ($strap eq "" || $x2 > [lindex $strap 4]) } { set strap $entry }
      if { $side eq "east" && $x1 >= $edge && ($strap eq "" || $x1 < [lindex $strap 2]) } { set strap $entry }
    }
    if { $strap eq "" } { error "Seams: no VSS strap of M7 beside the $side seam of $names" }
    lassign $strap strap_box strap_swire sx1 sy1 sx2 sy2
    if { $side eq "west" } {
      set seam_box [list $sx1 $sy1 [expr { $via_x1 + $via_w + $margin }] $sy2]
    } else {
      set seam_box [list [expr { $via_x1 - $margin }] $sy1 $sx2 $sy2]
    }
    lassign $seam_box bx1 by1 bx2 by2

    # VDD straps under the seam give way, with their V6 cuts
    set cleared 0
    set spacing [ord::microns_to_dbu 0.3]
    foreach entry [concat [seam_boxes VDD strap] [seam_boxes VDD via]] {
      lassign $entry box swire x1 y1 x2 y2
      if { $x2 <= $bx1 - $spacing || $x1 >= $bx2 + $spacing || $y2 <= $by1 - $spacing || $y1 >= $by2 + $spacing } continue
      if { ![$box isVia] && ($y1 < $by1 - $spacing || $y2 > $by2 + $spacing) } {
        error "Seams: VDD strap at x [seam_um $x1] to [seam_um $x2] runs beyond the $side seam"
      }
      odb::dbSBox_destroy $box
      incr cleared
    }
    odb::dbSBox_destroy $strap_box
    odb::dbSBox_create $strap_swire $m7 $bx1 $by1 $bx2 $by2 STRIPE
    set cuts 0
    foreach pin $pins {
      lassign $pin px1 py1 px2 py2
      if { $py2 - $py1 != [ord::microns_to_dbu 0.288] } continue
      odb::dbSBox_create $strap_swire $partition_via [expr { $via_x1 + $via_dx }] [expr { $py1 + $via_dy }] STRIPE
      incr cuts
    }
    puts "Seams: $side of $names, VSS M7 x [seam_um $bx1] to [seam_um $bx2], y [seam_um $by1] to [seam_um $by2], $cuts V6 arrays on the partitions' VSS pins, $cleared VDD shapes cut back"
  }

  # The east strip's VDD strap widened from the VSS strap's spacing to the die's edge
  if { [info exists ::env(ADAPTER_STRIP_VDD)] } {
    lassign $::env(ADAPTER_STRIP_VDD) strip_x1 strip_x2
    set widened 0
    foreach entry [seam_boxes VDD strap] {
      lassign $entry box swire x1 y1 x2 y2
      if { $x1 < [ord::microns_to_dbu $strip_x1] || $x2 > [ord::microns_to_dbu $strip_x2] } continue
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m7 [ord::microns_to_dbu $strip_x1] $y1 [ord::microns_to_dbu $strip_x2] $y2 STRIPE
      incr widened
    }
    if { $widened == 0 } { error "Seams: no VDD strap of M7 within x $strip_x1 to $strip_x2" }
    puts "Seams: east strip's VDD strap widened to x $strip_x1 to $strip_x2 ($widened boxes)"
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
