# -----------------------------------------------------------------------------
# adapter_spares.tcl: spare groups of the top before its clock tree
# -----------------------------------------------------------------------------

read_db $::env(LAYOUT_DB)

set block [ord::get_db_block]
set db    [ord::get_db]

proc um { dbu } {
  ord::dbu_to_microns $dbu
}

# =============================================================================
# Targets
# =============================================================================

# Each group takes an equal share of the logic cells of the listed units:
# the cells are halved along the longer side of their extent until one
# share is left, and its group goes to the cell nearest the share's centre.
# Synthesis names only registers by unit, so the unit's flops stand for its
# logic. With no units listed, every logic cell counts, under the block's
# name.
set units $::env(SPARE_UNITS)
set points {}
set unit_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [regexp {^(BUF|INV|HB|TIE|TAP|DLL)} [$master getName]] } continue
  set name [string map { \\ {} } [$inst getName]]
  set unit [expr { [llength $units] ? "" : [$block getName] }]
  foreach prefix $units {
    if { [string match $prefix/* $name] } {
      set unit $prefix
    }
  }
  if { $unit eq "" } continue
  dict incr unit_cells $unit
  set box [$inst getBBox]
  lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $unit]
}
foreach unit $units {
  if { ![dict exists $unit_cells $unit] } {
    error "no logic cell of unit $unit"
  }
}

proc spread { points count } {
  if { [llength $points] < $count } {
    error "fewer logic cells than spare groups"
  }
  if { $count == 1 } {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      lassign $point x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set centre_x [expr { $sum_x / [llength $points] }]
    set centre_y [expr { $sum_y / [llength $points] }]
    set best ""
    set best_distance inf
    foreach point $points {
      lassign $point x y
      set distance [expr { hypot($x - $centre_x, $y - $centre_y) }]
      if { $distance < $best_distance } {
        set best $point
        set best_distance $distance
      }
    }
    return [list $best]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $points]
  set first [expr { $count / 2 }]
  set cut [expr { [llength $points] * $first / $count }]
  concat [spread [lrange $sorted 0 $cut-1] $first] [spread [lrange $sorted $cut end] [expr { $count - $first }]]
}

set targets [spread $points $::env(SPARE_GROUPS)]
set unit_groups {}
foreach target $targets {
  dict incr unit_groups [lindex $target 2]
}
dict for { unit cells } $unit_cells {
  puts [format "Spares: %-10s %6d logic cells, %4d groups" $unit $cells \
    [expr { [dict exists $unit_groups $unit] ? [dict get $unit_groups $unit] : 0 }]]
}

# =============================================================================
# Chain members
# =============================================================================

# Each top chain is traced from its scan_in port, through the buffers and
# lockup latches between its flops. A spare flop goes into a chain just
# ahead of a working flop near its group and takes that flop's clock net,
# which before the tree is its tree's ungated root. Each chain takes an
# equal share of the spare flops, so the chains stay balanced.
proc next_scan_cells { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { ([string match SDFH* $master_name] && $pin eq "SI") || ([string match DLL* $master_name] && $pin eq "D") } {
      lappend found $inst
    } elseif { [regexp {^(BUF|HB|INV)} $master_name] } {
      lappend found {*}[next_scan_cells [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set chain_flops {}
set chain_lengths {}
foreach bterm [$block getBTerms] {
  if { ![string match {scan_in*} [$bterm getName]] } continue
  set net [$bterm getNet]
  set length 0
  while { $net ne "NULL" } {
    set next [next_scan_cells $net]
    if { [llength $next] != 1 } break
    set cell [lindex $next 0]
    if { [string match DLL* [[$cell getMaster] getName]] } {
      set net [[$cell findITerm Q] getNet]
      continue
    }
    lassign [$cell getLocation] x y
    dict lappend chain_flops [$bterm getName] [list $x $y $cell]
    incr length
    set net [[$cell findITerm QN] getNet]
  }
  if { $length } {
    dict set chain_lengths [$bterm getName] $length
  }
}
set flop_count [llength [lmap inst [$block getInsts] { if { ![string match SDFH* [[$inst getMaster] getName]] } continue; set inst }]]
set chained [tcl::mathop::+ {*}[dict values $chain_lengths]]
if { $chained != $flop_count } {
  error "$chained of $flop_count scan flops found in the chains"
}
set spare_flops [expr { $::env(SPARE_GROUPS) * 2 }]
if { $spare_flops % [dict size $chain_lengths] } {
  error "$spare_flops spare flops do not share out evenly over [dict size $chain_lengths] chains"
}
set quota {}
foreach chain [dict keys $chain_lengths] {
  dict set quota $chain [expr { $spare_flops / [dict size $chain_lengths] }]
}
puts "Spares: [dict size $chain_lengths] chains of [join [dict values $chain_lengths] {, }] flops, [dict get $quota [lindex [dict keys $quota] 0]] spare flops each"

# The nearest working flop of the nearest chain that still takes spares,
# of one clock net if given
proc nearest_flop { x y { clock "" } } {
  set best ""
  set best_chain ""
  set best_distance inf
  dict for { chain flops } $::chain_flops {
    if { [dict get $::quota $chain] == 0 } continue
    foreach item $flops {
      lassign $item flop_x flop_y inst
      if { $clock ne "" && [[[$inst findITerm CLK] getNet] getName] ne $clock } continue
      set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
      if { $distance < $best_distance } {
        set best $inst
        set best_chain $chain
        set best_distance $distance
      }
    }
  }
  dict incr ::quota $best_chain -1
  return [list $best $best_distance]
}

# =============================================================================
# Spare flops by clock
# =============================================================================

# With SPARE_CLOCK_SHARE=1 each clock net of the chained flops gets a share
# of the spare flops in proportion to its flops, at least one. The smaller
# shares go first, each spare flop to the free group place nearest a flop
# of its clock; the largest clock takes the rest. Otherwise a spare flop
# takes the clock of its nearest flop, which left the top's clk_mgmt tree
# with 2 of 240.
set preset {}
set largest_clock ""
if { [info exists ::env(SPARE_CLOCK_SHARE)] && $::env(SPARE_CLOCK_SHARE) eq "1" } {
  set clock_flops {}
  dict for { chain flops } $chain_flops {
    foreach item $flops {
      set net [[[lindex $item 2] findITerm CLK] getNet]
      dict lappend clock_flops [$net getName] [list {*}$item $chain]
    }
  }
  set shares {}
  set remainders {}
  dict for { net items } $clock_flops {
    set exact [expr { double($spare_flops) * [llength $items] / $chained }]
    dict set shares $net [expr { max(1, int(floor($exact))) }]
    lappend remainders [list $net [expr { $exact - floor($exact) }]]
  }
  foreach item [lsort -real -decreasing -index 1 $remainders] {
    if { [tcl::mathop::+ {*}[dict values $shares]] >= $spare_flops } break
    dict incr shares [lindex $item 0]
  }
  set by_size [lsort -integer -index 1 [lmap { net items } $clock_flops { list $net [llength $items] }]]
  set largest_clock [lindex $by_size end 0]
  dict set shares $largest_clock [expr { $spare_flops - [tcl::mathop::+ {*}[lmap { net share } $shares { expr { $net eq $largest_clock ? 0 : $share } }]] }]

  set free_slots {}
  set group 0
  foreach target $targets {
    lassign $target x y
    foreach index { 0 1 } {
      dict set free_slots "$group,$index" [list $x $y]
    }
    incr group
  }
  foreach item [lrange $by_size 0 end-1] {
    set net [lindex $item 0]
    for { set unit 0 } { $unit < [dict get $shares $net] } { incr unit } {
      set best ""
      set best_distance inf
      dict for { slot place } $free_slots {
        lassign $place x y
        foreach flop [dict get $clock_flops $net] {
          lassign $flop flop_x flop_y inst chain
          if { [dict get $quota $chain] == 0 } continue
          set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
          if { $distance < $best_distance } {
            set best [list $slot $inst $chain]
            set best_distance $distance
          }
        }
      }
      if { $best eq "" } {
        error "no chain takes another spare flop of $net"
      }
      lassign $best slot inst chain
      dict set preset $slot [list $inst $best_distance]
      dict unset free_slots $slot
      dict incr quota $chain -1
    }
  }
  dict for { net items } $clock_flops {
    puts [format "Spares: clock net %-28s %6d flops, %3d spare flops" $net [llength $items] [dict get $shares $net]]
  }
}

# =============================================================================
# Spare groups
# =============================================================================

# Contents of a group: kind, master, count and the tie of every input. A mux
# is an AO22 with a spare inverter on its select, as the library has no mux
# cell. NAND inputs are tied high and NOR inputs low, so each becomes an
# inverter when one input is rewired. The buffer and the delay cell serve a
# rewired net that runs far or misses hold. Flops get no dont_touch, because
# such a flop stops the clock tree builder.
set contents {
  ff    SDFHx1_ASAP7_75t_R   2 { D lo }
  nand  NAND2x1_ASAP7_75t_R  2 { A hi B hi }
  nor   NOR2x1_ASAP7_75t_R   2 { A lo B lo }
  inv   INVx1_ASAP7_75t_R    3 { A lo }
  mux   AO22x1_ASAP7_75t_R   1 { A1 lo A2 lo B1 lo B2 lo }
  buf   BUFx4_ASAP7_75t_R    1 { A lo }
  delay HB4xp67_ASAP7_75t_R  1 { A lo }
}
set tie_masters { lo TIELOx1_ASAP7_75t_R hi TIEHIx1_ASAP7_75t_R }
set tie_pins    { lo L hi H }

# SPARE_KINDS may narrow a group to some of these kinds. The flops stay,
# since the chains were shared out for two a group.
if { [info exists ::env(SPARE_KINDS)] && $::env(SPARE_KINDS) ne "" } {
  set kinds [lmap { kind master_name count pins } $contents { set kind }]
  foreach kind $::env(SPARE_KINDS) {
    if { $kind ni $kinds } {
      error "no spare kind $kind"
    }
  }
  if { "ff" ni $::env(SPARE_KINDS) } {
    error "spare groups need their flops"
  }
  set contents [concat {*}[lmap { kind master_name count pins } $contents {
    if { $kind ni $::env(SPARE_KINDS) } continue
    list $kind $master_name $count $pins
  }]]
}

set spares {}
set stitched {}
set farthest 0
foreach target $targets {
  set group [llength $spares]
  lassign $target x y
  set members {}

  set tie_nets {}
  foreach { tie master_name } $tie_masters {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_tie$tie]
    set net  [odb::dbNet_create $block spare_${group}_$tie]
    [$inst findITerm [dict get $tie_pins $tie]] connect $net
    $inst setDoNotTouch 1
    dict set tie_nets $tie $net
    lappend members $inst
  }

  foreach { kind master_name count pins } $contents {
    for { set index 0 } { $index < $count } { incr index } {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_$kind$index]
      foreach { pin tie } $pins {
        [$inst findITerm $pin] connect [dict get $tie_nets $tie]
      }
      if { $kind eq "ff" } {
        # Clock, enable and chain from the working flop
        if { [dict exists $preset "$group,$index"] } {
          lassign [dict get $preset "$group,$index"] working distance
        } else {
          lassign [nearest_flop $x $y $largest_clock] working distance
        }
        set farthest [expr { max($farthest, $distance) }]
        foreach pin { CLK SE } {
          [$inst findITerm $pin] connect [[$working findITerm $pin] getNet]
        }
        set working_si [$working findITerm SI]
        set chain_net [$working_si getNet]
        [$inst findITerm SI] connect $chain_net
        set link [odb::dbNet_create $block spare_${group}_${kind}${index}_scan]
        [$inst findITerm QN] connect $link
        $working_si disconnect
        $working_si connect $link
        lappend stitched [list [$inst getName] [$working getName]]
      } else {
        $inst setDoNotTouch 1
      }
      lappend members $inst
    }
  }

  # Side by side on the target, for the legalizer to take to the nearest gaps
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set left [expr { $x - $width / 2 }]
  foreach inst $members {
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
  }
  lappend spares [list $group $x $y $members]
}

# =============================================================================
# Legalization
# =============================================================================

# Working cells are locked, so the spares take the gaps nearest their targets
set placed {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } continue
  dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for { name state } $placed {
  [$block findInst $name] setPlacementStatus [lindex $state 2]
}
check_placement
global_connect

# =============================================================================
# Checks
# =============================================================================

set moved 0
dict for { name state } $placed {
  set inst [$block findInst $name]
  if { [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $state } {
    incr moved
  }
}

set faults {}
set spare_area 0.0
set spare_cells 0
set displacement 0.0
foreach spare $spares {
  lassign $spare group x y members
  foreach inst $members {
    set master [$inst getMaster]
    set spare_area [expr { $spare_area + [um [$master getWidth]] * [um [$master getHeight]] }]
    incr spare_cells
    foreach { pin net } { VDD VDD VSS VSS } {
      set iterm [$inst findITerm $pin]
      if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net } {
        lappend faults "[$inst getName]/$pin not on $net"
      }
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] eq "NULL" } {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] open"
      }
    }
    lassign [$inst getLocation] inst_x inst_y
    set displacement [expr { max($displacement, [um [expr { abs($inst_x - $x) + abs($inst_y - $y) }]]) }]
  }
}

puts [format "Spares: %d groups, %d cells, %.2f um2, at most %.1f um from their targets" \
  [llength $spares] $spare_cells $spare_area $displacement]
puts [format "Spares: %d spare flops in the scan chains, each ahead of a working flop at most %.1f um from its group" \
  [llength $stitched] [um $farthest]]
puts "Spares: $moved working cells moved, [llength $faults] faults"

if { [info exists ::env(SPARE_REPORT)] } {
  set file [open $::env(SPARE_REPORT) w]
  puts $file [format "%-20s %-24s %10s %10s  %s" name master x y "chain successor"]
  set successor [dict create {*}[concat {*}$stitched]]
  foreach spare $spares {
    foreach inst [lindex $spare 3] {
      lassign [$inst getLocation] x y
      set name [$inst getName]
      puts $file [format "%-20s %-24s %10.3f %10.3f  %s" $name [[$inst getMaster] getName] [um $x] [um $y] \
        [expr { [dict exists $successor $name] ? [dict get $successor $name] : "" }]]
    }
  }
  close $file
}

if { $moved } {
  error "$moved working cells moved"
}
if { [llength $faults] } {
  error "spare faults: [lrange $faults 0 9]"
}

write_db $::env(OUT_DB)
