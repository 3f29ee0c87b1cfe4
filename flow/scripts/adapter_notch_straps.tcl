# -----------------------------------------------------------------------------
# adapter_notch_straps.tcl: supply shapes cut back out of the notch
# -----------------------------------------------------------------------------

# The notch east of the arm and above its foot holds no metal of the block,
# yet the grid's straps there end up to 28 nm above the foot. A supply pin
# follows its strap. The script runs alone on LAYOUT_DB and saves to
# NOTCH_DB_OUT, or in place, or it is sourced after read_db and saves
# nothing. NOTCH_BOTTOM (um) overrides the foot, and NOTCH_CHECK_ONLY=1
# skips the cut.

set standalone [expr { [ord::get_db_block] eq "NULL" }]
if { $standalone } {
  read_db $::env(LAYOUT_DB)
}
set block [ord::get_db_block]
set die   [$block getDieArea]
set units [$block getDbUnitsPerMicron]

proc notch_dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc notch_box_text { box } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return "([join [lmap value $box { format %.3f [expr { double($value) / $units }] }] { }])"
}

# Area shared by box and notch, both {x1 y1 x2 y2}, or "" where they only touch
proc notch_overlap { box notch } {
  lassign $box x1 y1 x2 y2
  lassign $notch nx1 ny1 nx2 ny2
  set left [expr { max($x1, $nx1) }]
  set bottom [expr { max($y1, $ny1) }]
  set right [expr { min($x2, $nx2) }]
  set top [expr { min($y2, $ny2) }]
  if { $left >= $right || $bottom >= $top } {
    return ""
  }
  return [list $left $bottom $right $top]
}

# What is left of a box outside the notch: the part beside the arm's edge
# and the part below the foot, as at most two boxes
proc notch_remainder { box notch } {
  lassign $box x1 y1 x2 y2
  lassign $notch nx1 ny1 nx2
  set pieces {}
  if { $::notch_west } {
    if { $x2 > $nx2 } {
      lappend pieces [list [expr { max($x1, $nx2) }] $y1 $x2 $y2]
    }
    if { $y1 < $ny1 && $x1 < $nx2 } {
      lappend pieces [list $x1 $y1 [expr { min($x2, $nx2) }] [expr { min($y2, $ny1) }]]
    }
    return $pieces
  }
  if { $x1 < $nx1 } {
    lappend pieces [list $x1 $y1 [expr { min($x2, $nx1) }] $y2]
  }
  if { $y1 < $ny1 && $x2 > $nx1 } {
    lappend pieces [list [expr { max($x1, $nx1) }] $y1 $x2 [expr { min($y2, $ny1) }]]
  }
  return $pieces
}

proc notch_contains { outer inner } {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  return [expr { $ix1 >= $ox1 && $iy1 >= $oy1 && $ix2 <= $ox2 && $iy2 <= $oy2 }]
}

# The narrowest piece under the layer's minimum width, or ""
proc notch_narrow { pieces layer } {
  set narrowest ""
  set least [$layer getMinWidth]
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2
    if { min($x2 - $x1, $y2 - $y1) < $least } {
      set narrowest $piece
      set least [expr { min($x2 - $x1, $y2 - $y1) }]
    }
  }
  return $narrowest
}

proc notch_pieces_text { pieces } {
  if { ![llength $pieces] } {
    return "removed"
  }
  return [join [lmap piece $pieces { notch_box_text $piece }] { + }]
}

proc notch_sbox_box { sbox } {
  return [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
}

# Layer name and box of each shape of a via, cuts and enclosures
proc notch_via_shapes { sbox } {
  set shapes {}
  foreach shape [$sbox getViaBoxes] {
    lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $shapes
}

proc notch_via_name { sbox } {
  set via [$sbox getTechVia]
  if { $via eq "NULL" } {
    set via [$sbox getBlockVia]
  }
  return [$via getName]
}

# =============================================================================
# Notch
# =============================================================================

# The foot lies one notch channel above the partitions, as in the abstract.
# The east layout's notch lies in the northwest, west of its channel.
set notch_west [expr { [info exists ::env(ADAPTER_NOTCH_SIDE)] && $::env(ADAPTER_NOTCH_SIDE) eq "west" }]
set ::notch_west $notch_west
set arm_width $::env(ADAPTER_ARM_WIDTH)
if { [info exists ::env(NOTCH_BOTTOM)] && $::env(NOTCH_BOTTOM) ne "" } {
  set notch_bottom $::env(NOTCH_BOTTOM)
} elseif { [info exists ::env(ADAPTER_NOTCH_BOTTOM)] } {
  set notch_bottom $::env(ADAPTER_NOTCH_BOTTOM)
} else {
  set partition [[ord::get_db] findMaster d2d_module]
  if { $partition eq "NULL" } {
    error "no d2d_module master to take the partition height from, and NOTCH_BOTTOM is not set"
  }
  set notch_bottom [expr { $::env(ADAPTER_CORE_INSET) + $::env(ADAPTER_STRIP_HEIGHT) \
    + double([$partition getHeight]) / $units + $::env(ADAPTER_NOTCH_CHANNEL) }]
}
if { $notch_west } {
  set notch [list [$die xMin] [notch_dbu $notch_bottom] [notch_dbu [expr { $arm_width - $::env(ADAPTER_NOTCH_CHANNEL) }]] [$die yMax]]
} else {
  set notch [list [notch_dbu $arm_width] [notch_dbu $notch_bottom] [$die xMax] [$die yMax]]
}
if { [lindex $notch 0] >= [$die xMax] || [lindex $notch 1] >= [$die yMax] } {
  error "notch [notch_box_text $notch] lies outside the die"
}

# The floorplan's hard blockage should stand on the same corner
set blockage_corner "none"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$blockage isSoft] || [$box xMax] != [lindex $notch 2] || [$box yMax] != [$die yMax] } continue
  set blockage_corner [format "(%.3f, %.3f)" [expr { double([$box xMin]) / $units }] [expr { double([$box yMin]) / $units }]]
}
puts [format "Notch: x %.3f to %.3f, y %.3f to %.3f um; the placement blockage starts at %s" \
  [expr { double([lindex $notch 0]) / $units }] [expr { double([lindex $notch 2]) / $units }] $notch_bottom [expr { double([$die yMax]) / $units }] $blockage_corner]

# NOTCH_KEEPOUT (um) cuts the supply shapes back that far short of the
# foot, so that they keep their spacing to whatever the chip puts into the
# notch. The arm's rows end at its east edge, where the cells' own rails
# end too, so the edge gets no keep-out. The check below reads the notch
# itself.
set block_notch $notch
if { [info exists ::env(NOTCH_KEEPOUT)] && $::env(NOTCH_KEEPOUT) ne "" } {
  set notch [lreplace $notch 1 1 [expr { [lindex $notch 1] - [notch_dbu $::env(NOTCH_KEEPOUT)] }]]
}

set check_only [expr { [info exists ::env(NOTCH_CHECK_ONLY)] && $::env(NOTCH_CHECK_ONLY) eq "1" }]
set cut_nets {}
set cut_terms {}
if { !$check_only } {
  set cut_nets [$block getNets]
  set cut_terms [$block getBTerms]
}

# =============================================================================
# Supply wires
# =============================================================================

# Vias are judged first: a via is removed where any of its shapes enters the
# notch, unless it also serves the arm, which its metal would then lose
set trimmed {}
set removed {}
set kept {}
set vias_checked 0
if { $notch_west } {
  set window [list [lindex $notch 0] [expr { [lindex $notch 1] - [notch_dbu 1] }] \
    [expr { [lindex $notch 2] + [notch_dbu 1] }] [lindex $notch 3]]
} else {
  set window [list [expr { [lindex $notch 0] - [notch_dbu 1] }] [expr { [lindex $notch 1] - [notch_dbu 1] }] \
    [lindex $notch 2] [lindex $notch 3]]
}
foreach net $cut_nets {
  if { ![$net isSpecial] } continue
  set name [$net getName]

  set vias {}
  set metals {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [notch_overlap [notch_sbox_box $sbox] $window] eq "" } continue
      if { [$sbox isVia] } {
        lappend vias $sbox
      } elseif { [notch_overlap [notch_sbox_box $sbox] $notch] ne "" } {
        lappend metals $sbox
      }
    }
  }

  set near_vias {}
  foreach sbox $vias {
    set shapes [notch_via_shapes $sbox]
    set inside [lsearch -all -inline -not -exact [lmap shape $shapes { notch_overlap [lrange $shape 1 4] $notch }] ""]
    if { ![llength $inside] } {
      lappend near_vias [list $sbox $shapes]
      continue
    }
    set via_text "$name [notch_via_name $sbox] at [notch_box_text [notch_sbox_box $sbox]]"
    if { $notch_west ? [$sbox xMax] > [lindex $notch 2] : [$sbox xMin] < [lindex $notch 0] } {
      lappend kept "$via_text: it also serves the arm"
      lappend near_vias [list $sbox $shapes]
      continue
    }
    puts "Notch cut: $via_text removed, [llength $inside] of its shapes in the notch"
    dict incr removed "[notch_via_name $sbox]"
    odb::dbSBox_destroy $sbox
  }

  foreach sbox $metals {
    set layer [$sbox getTechLayer]
    set layer_name [$layer getName]
    set box [notch_sbox_box $sbox]
    set shape_type [$sbox getWireShapeType]
    set pieces [notch_remainder $box $notch]
    set narrow [notch_narrow $pieces $layer]
    set text "$name $layer_name [string toupper $shape_type] [notch_box_text $box]"

    # A via stack's fill patch goes with its vias
    if { $narrow ne "" && $shape_type eq "DRCFILL" } {
      set served 0
      foreach near $near_vias {
        foreach shape [lindex $near 1] {
          if { [lindex $shape 0] eq $layer_name && [notch_overlap [lrange $shape 1 4] $box] ne "" } {
            set served 1
          }
        }
      }
      if { !$served } {
        set pieces {}
        set narrow ""
      }
    }
    if { $narrow ne "" } {
      lassign $narrow x1 y1 x2 y2
      lappend kept [format "%s: cut back it would leave %.3f um, under the minimum width of %.3f um" $text \
        [expr { double(min($x2 - $x1, $y2 - $y1)) / $units }] [expr { double([$layer getMinWidth]) / $units }]]
      continue
    }

    # Vias that land on this shape keep their enclosure on what is left
    foreach near $near_vias {
      set via [lindex $near 0]
      foreach shape [lindex $near 1] {
        if { [lindex $shape 0] ne $layer_name || ![notch_contains $box [lrange $shape 1 4]] } continue
        incr vias_checked
        set held 0
        foreach piece $pieces {
          set held [expr { $held || [notch_contains $piece [lrange $shape 1 4]] }]
        }
        if { !$held } {
          puts "Notch cut: $name [notch_via_name $via] at [notch_box_text [notch_sbox_box $via]] removed, its $layer_name enclosure left off the cut shape"
          dict incr removed [notch_via_name $via]
          odb::dbSBox_destroy $via
          set near_vias [lsearch -all -inline -not -exact $near_vias $near]
          break
        }
      }
    }

    set swire [$sbox getSWire]
    set direction [$sbox getDirection]
    odb::dbSBox_destroy $sbox
    foreach piece $pieces {
      odb::dbSBox_create $swire $layer {*}$piece $shape_type $direction
    }
    puts "Notch cut: $text -> [notch_pieces_text $pieces]"
    dict incr trimmed "$layer_name [string toupper $shape_type]"
  }
}

# =============================================================================
# Supply pins
# =============================================================================

# A pin box cannot be resized or taken off its pin, so a pin with a box in
# the notch is built anew from what is left of its boxes
set pins_trimmed 0
foreach bterm $cut_terms {
  if { [$bterm getSigType] ni { POWER GROUND } } continue
  foreach bpin [$bterm getBPins] {
    set boxes {}
    set changed 0
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [notch_overlap $rect $notch] eq "" } {
        lappend boxes [list $layer $rect]
        continue
      }
      set pieces [notch_remainder $rect $notch]
      if { [notch_narrow $pieces $layer] ne "" } {
        lappend kept "[$bterm getName] pin [$layer getName] [notch_box_text $rect]: cut back it would be under the minimum width"
        lappend boxes [list $layer $rect]
        continue
      }
      puts "Notch cut: [$bterm getName] pin [$layer getName] [notch_box_text $rect] -> [notch_pieces_text $pieces]"
      foreach piece $pieces {
        lappend boxes [list $layer $piece]
      }
      set changed 1
      incr pins_trimmed
    }
    if { !$changed } continue
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin [lindex $box 0] {*}[lindex $box 1]
    }
    $bpin setPlacementStatus $status
  }
}

if { !$check_only } {
  puts [format "Notch cut: %d shapes cut back or removed (%s), %d vias removed (%s), %d pin boxes cut back, %d via landings on the cut shapes checked, %d shapes left as they were" \
    [tcl::mathop::+ 0 {*}[dict values $trimmed]] [join [lmap { kind count } $trimmed { format "%s %d" $kind $count }] {, }] \
    [tcl::mathop::+ 0 {*}[dict values $removed]] [join [lmap { kind count } $removed { format "%s %d" $kind $count }] {, }] \
    $pins_trimmed $vias_checked [llength $kept]]
  foreach text $kept {
    puts "Notch kept: $text"
  }
  if { $standalone } {
    set output [expr { [info exists ::env(NOTCH_DB_OUT)] ? $::env(NOTCH_DB_OUT) : $::env(LAYOUT_DB) }]
    write_db $output
    puts "Notch cut: saved $output"
  }
}

# =============================================================================
# Check
# =============================================================================

# Each shape as kind, net or owner, layer and box. Its depth is how far its
# far corner lies past the nearer of foot and edge.
set notch $block_notch
set found {}
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [notch_sbox_box $sbox]
      if { [notch_overlap $box $notch] eq "" } continue
      if { [$sbox isVia] } {
        foreach shape [notch_via_shapes $sbox] {
          if { [notch_overlap [lrange $shape 1 4] $notch] ne "" } {
            lappend found [list special $name "[notch_via_name $sbox] [lindex $shape 0]" [lrange $shape 1 4]]
            break
          }
        }
      } else {
        lappend found [list special $name [[$sbox getTechLayer] getName] $box]
      }
    }
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } continue
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if { [notch_overlap $box $notch] eq "" } continue
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set layer [$via getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend found [list signal $name $layer $box]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [notch_overlap $rect $notch] ne "" } {
        lappend found [list pin [$bterm getName] [[$box getTechLayer] getName] $rect]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [notch_overlap $rect $notch] ne "" } {
    lappend found [list cell [$inst getName] [[$inst getMaster] getName] $rect]
  }
}

set kinds {}
set deepest 0
foreach item $found {
  lassign $item kind owner layer box
  dict lappend kinds $kind "$owner [lindex $layer 0]"
  if { $notch_west } {
    set depth [expr { min([lindex $notch 2] - [lindex $box 0], [lindex $box 3] - [lindex $notch 1]) }]
  } else {
    set depth [expr { min([lindex $box 2] - [lindex $notch 0], [lindex $box 3] - [lindex $notch 1]) }]
  }
  set deepest [expr { max($deepest, $depth) }]
  if { [llength [dict get $kinds $kind]] <= 10 } {
    puts [format "Notch check: %-7s %-12s %-26s %s, %.3f um in" $kind $owner $layer [notch_box_text $box] [expr { double($depth) / $units }]]
  }
}
set counts {}
foreach kind { special signal pin cell } {
  if { ![dict exists $kinds $kind] } {
    lappend counts "$kind 0"
    continue
  }
  set by_layer {}
  set owners {}
  foreach item [dict get $kinds $kind] {
    dict incr by_layer [lindex $item 1]
    dict incr owners [lindex $item 0]
  }
  lappend counts [format "%s %d of %d %s (%s)" $kind [llength [dict get $kinds $kind]] [dict size $owners] \
    [expr { $kind eq "cell" ? "cells" : "nets" }] [join [lmap { layer count } $by_layer { format "%s %d" $layer $count }] {, }]]
  if { $kind eq "signal" } {
    puts "Notch check: signal nets in the notch: [join [lsort -dictionary [dict keys $owners]] { }]"
  }
}
# Pins and the grid from M5 up must be out of the notch. The rail along the
# foot (M1, M2 and V1, 9 nm over it) and signal wires that the router laid
# up to 59 nm over the foot in release 1.1 are reported, not failed: they
# appear in no abstract, and moving them needs a new floorplan or route.
# NOTCH_STRICT=1 fails every shape, for a layout whose rows and routing
# were made to keep out of the notch.
set strict [expr { [info exists ::env(NOTCH_STRICT)] && $::env(NOTCH_STRICT) eq "1" }]
set binding [lmap item $found {
  lassign $item kind owner layer
  if { $strict || $kind eq "pin" || ($kind eq "special" && [regexp {^(M[5-9]|V[5-8]|via[5-8])} [lindex $layer 0]]) } {
    set item
  } else {
    continue
  }
}]
puts [format "Notch check: %s, %d shapes in the notch, %d of them %s, %s, deepest %.3f um" \
  [expr { [llength $binding] ? "FAIL" : "PASS" }] [llength $found] [llength $binding] \
  [expr { $strict ? "failing" : "pins or grid from M5 up" }] [join $counts {; }] \
  [expr { double($deepest) / $units }]]
if { [llength $binding] } {
  if { $notch_west } {
    error "[llength $binding] shapes of the block overlap the notch [notch_box_text $notch]"
  }
  error "[llength $binding] shapes of the block overlap the notch above y = $notch_bottom um east of x = $arm_width um"
}
