# -----------------------------------------------------------------------------
# adapter_scan_tree.tcl: scan_clk spine and partitions matched in shift
# -----------------------------------------------------------------------------

# The flow builds trees for the functional clocks only, and scan_clk is
# held in that mode, so its net from the west edge to the four partitions
# and the top's clock multiplexers is left bare. This session reads the
# built tree at the slow corner in shift mode, buffers that net along the
# south edge of the arm, and delays each partition's branch and the top's
# until all arrive with the latest. The database is saved in place.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*]] {
  read_liberty $file
}
set module_view $::env(MODULE_VIEWS)/d2d_module_slow.lib
read_liberty $module_view
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(LAYOUT_DB)
source $platform/setRC.tcl
if { ![info exists ::env(PLATFORM_DIR)] } {
  set ::env(PLATFORM_DIR) $platform
}
source [file dirname [info script]]/adapter_clock_wires.tcl
read_sdc $::env(CONSTRAINTS_SDC)

set block [ord::get_db_block]
set db    [ord::get_db]
set ::delay_master [$db findMaster BUFx4_ASAP7_75t_R]
set ::row [ord::microns_to_dbu 0.27]
source [file dirname [info script]]/adapter_tree_procs.tcl

# =============================================================================
# Spine
# =============================================================================

# Buffers from the port down the west strip and along the arm's south edge,
# about 100 um apart: at the slow corner a stage of BUFx12 and its wire
# cost about 1 ps per um whether the stages were 50 or 140 um apart. The
# multiplexers hang on a branch of their own, so that the top's registers
# can be delayed as one group, as the partitions are. Each point gives x, y
# and its parent.
set scan_net [[$block findBTerm scan_clk] getNet]
$scan_net setDoNotTouch 0

# The spine's nets are clock nets, so that the router keeps them to the
# clock layers (M4 to M6) that the estimates here assume. As signal nets,
# u_module2 and u_module3 at the spine's east end came out 28 to 32 ps
# later against the top's registers once routed than estimated here, at
# both corners, and failed input hold at their PHY ports in shift mode
# (409 hold buffers). As clock nets they came out 5 ps earlier.
$scan_net setSigType CLOCK

# Repeaters that an earlier step strung on the net (placement did, in
# adapter-route-4, before the net was held) are taken out, so that the
# spine sees the partitions' pins and the multiplexers' branch as its loads.
# The delays ahead of the multiplexers are dont_touch and stay.
proc strip_repeaters { net } {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while { $found } {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]] } continue
      set out [[$inst findITerm Y] getNet]
      foreach load [$out getITerms] {
        if { [$load getInst] eq $inst } continue
        $load disconnect
        $load connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set found 1
      break
    }
  }
  return $removed
}
set stripped [strip_repeaters $scan_net]
set loads [lmap iterm [$scan_net getITerms] { set iterm }]
foreach load $loads {
  set inst [$load getInst]
  set name [string map { \\ {} } [$inst getName]]
  if { [[$inst getMaster] getName] ne "d2d_module" && ![string match u_clocks/u_*_mux/u_mux $name] \
    && ![string match scan_delay_u_clocks_* $name] } {
    error "scan_clk load $name/[[$load getMTerm] getName] is neither a partition nor a clock multiplexer"
  }
}
puts "Scan tree: $stripped repeaters taken off scan_clk, [llength $loads] loads"

set spine_master [$db findMaster BUFx12_ASAP7_75t_R]

proc um_of { dbu } { ord::dbu_to_microns $dbu }
set port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set east_layout [expr { [info exists ::env(LAYOUT)] && $::env(LAYOUT) eq "east" }]
lassign [[instance u_clocks/u_link_mux/u_mux] getLocation] mux_x mux_y
if { !$east_layout } {
  set pins_x {}
  set arm_bottom 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "d2d_module" } continue
    lassign [[$inst findITerm scan_clk] getAvgXY] found x y
    lappend pins_x [um_of $x]
    set arm_bottom [expr { max($arm_bottom, [um_of [[$inst getBBox] yMax]]) }]
  }
  set pins_x [lsort -real $pins_x]
  set spine_y [expr { $arm_bottom + 3.85 }]
  set port_x [expr { [um_of [$port_box xMax]] + 1.5 }]
  set port_y [um_of [$port_box yMin]]

  # Port, the foot of the west strip, then the repeaters east along the
  # arm's edge up to the last partition's pin
  set spine_points [list \
    [list $port_x $port_y -1] \
    [list 8.0 $spine_y 0]]
  set east_end [expr { [lindex $pins_x end] - 29.0 }]
  set east_count [expr { int(ceil(($east_end - 8.0) / 100.0)) }]
  for { set i 1 } { $i <= $east_count } { incr i } {
    lappend spine_points [list [expr { 8.0 + $i * ($east_end - 8.0) / $east_count }] $spine_y [expr { [llength $spine_points] - 1 }]]
  }
  # The multiplexers' branch, fed from the repeater nearest to them
  set mux_parent 1
  for { set i 1 } { $i < [llength $spine_points] } { incr i } {
    if { abs([lindex $spine_points $i 0] - [um_of $mux_x]) < abs([lindex $spine_points $mux_parent 0] - [um_of $mux_x]) } {
      set mux_parent $i
    }
  }
  set mux_point [llength $spine_points]
  lappend spine_points [list [um_of $mux_x] [expr { $spine_y + 1.08 }] $mux_parent]

} else {
  # East layout: the port on the south edge, then the repeaters north along
  # the arm's east edge, beside the partitions' west edges, up to the last
  # partition's pin
  set pins_y {}
  set arm_east 1e9
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "d2d_module" } continue
    lassign [[$inst findITerm scan_clk] getAvgXY] found x y
    lappend pins_y [um_of $y]
    set arm_east [expr { min($arm_east, [um_of [[$inst getBBox] xMin]]) }]
  }
  set pins_y [lsort -real $pins_y]
  set spine_x [expr { $arm_east - 3.85 }]
  set port_x [um_of [$port_box xMin]]
  set port_y [expr { [um_of [$port_box yMax]] + 1.5 }]
  set spine_points [list \
    [list $port_x $port_y -1] \
    [list $spine_x 8.0 0]]
  set north_end [expr { [lindex $pins_y end] - 29.0 }]
  set north_count [expr { int(ceil(($north_end - 8.0) / 100.0)) }]
  for { set i 1 } { $i <= $north_count } { incr i } {
    lappend spine_points [list $spine_x [expr { 8.0 + $i * ($north_end - 8.0) / $north_count }] [expr { [llength $spine_points] - 1 }]]
  }
  set mux_parent 1
  for { set i 1 } { $i < [llength $spine_points] } { incr i } {
    if { abs([lindex $spine_points $i 1] - [um_of $mux_y]) < abs([lindex $spine_points $mux_parent 1] - [um_of $mux_y]) } {
      set mux_parent $i
    }
  }
  set mux_point [llength $spine_points]
  lappend spine_points [list [expr { $spine_x - 1.08 }] [um_of $mux_y] $mux_parent]
}

# Partition pins go to the nearest repeater of the edge, every other load
# (the multiplexers and the delays ahead of them) to the multiplexers' branch
set points_dbu [lmap point $spine_points {
  lmap value [lrange $point 0 1] { ord::microns_to_dbu $value }
}]
set nearest {}
foreach load $loads {
  if { [[[$load getInst] getMaster] getName] ne "d2d_module" } {
    dict lappend nearest $mux_point $load
    continue
  }
  lassign [$load getAvgXY] found x y
  set best 1
  set best_distance 1e18
  for { set i 1 } { $i < $mux_point } { incr i } {
    lassign [lindex $points_dbu $i] px py
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $distance < $best_distance } {
      set best $i
      set best_distance $distance
    }
  }
  dict lappend nearest $best $load
}

set outputs {}
for { set i 0 } { $i < [llength $points_dbu] } { incr i } {
  lassign [lindex $points_dbu $i] x y
  set parent [lindex $spine_points $i 2]
  set feed [expr { $parent < 0 ? $scan_net : [lindex $outputs $parent] }]
  set buffer [odb::dbInst_create $block $spine_master scan_spine_$i]
  set out [odb::dbNet_create $block scan_spine_${i}_out]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if { [dict exists $nearest $i] } {
    # The scan_clk delays ahead of the flit and management multiplexers are
    # dont_touch, which also bars moving their input
    foreach load [dict get $nearest $i] {
      set inst [$load getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $load disconnect
      $load connect $out
      $inst setDoNotTouch $held
    }
  }
  set_dont_touch [get_cells scan_spine_$i]
  lappend outputs $out
}
global_connect

# =============================================================================
# Partitions and the top's registers matched
# =============================================================================

proc register_sample { } {
  set pins {}
  set index 0
  foreach pin [all_registers -rise_clock [get_clocks scan_clk] -edge_triggered -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] is_macro] } continue
    if { $index % 10 == 0 } {
      lappend pins $pin
    }
    incr index
  }
  return $pins
}

proc partition_latency { name } {
  global module_view
  set pin [get_pins $name/scan_clk]
  expr { [arrival $pin scan_clk ""] + [internal_latency $module_view scan_clk [pin_slew $pin ""]] }
}

set partitions [lsort [lmap inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "d2d_module" } continue
  $inst getName
}]]

# Latency of each group: the top's registers (sampled) and each partition
# (its pin plus its own insertion from the view)
set sample [register_sample]
proc scan_latencies { } {
  upvar sample sample partitions partitions
  set found [dict create top [mean_arrival $sample scan_clk ""]]
  foreach name $partitions {
    dict set found $name [partition_latency $name]
  }
  return $found
}
proc scan_report { title values } {
  puts "$title: [join [lmap { name value } $values { format {%s %.1f} $name $value }] {, }]"
}

retime
set before [scan_latencies]
scan_report "Scan tree before" $before

# Each round delays every group towards the latest one: in the first,
# three quarters of the gap at a guessed stage delay, then whole stages at
# the delay that each group's last stages were measured to add (12 to 55 ps
# were seen), to within half a stage. The rounds end when the groups are
# within 12 ps, when no stage would help, when a round closed the spread by
# less than 5 ps, or after six rounds. The target never moves past the
# latest group. Release 1.1 aimed up to 45 ps past it, for the whole
# stages that brought the groups closest, and two such rounds took every
# group from about 585 to 660 to 681 ps at the slow corner to close the
# spread from 29 to 21 ps. On-chip variation takes a tenth of that common
# delay from the hold slack of every port path in shift mode, which cost
# more hold buffers than the spread saved. The scan ECO on the extracted
# routes trims the partitions again. Every partition takes at least one
# stage, which drives its pin from beside it: u_module2 and u_module3, the
# latest, hung on the spine's last repeater without one, and their pins'
# clock slew came to 65 and 42 ps at the fast corner once routed, against
# 60 ps that sign-off allows at the typical one.
#
# A stage's delay depends on the wire that it takes over, so that a round
# can widen the spread (one stage ahead of u_module3 added 54 ps where 30
# were guessed). Such a round is taken back, its stages spliced out.
proc undo_round { round } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { ![string match scan_delay_*_r${round}_* [$inst getName]] } continue
    set feed [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    foreach load [$out getITerms] {
      if { [$load getInst] eq $inst } continue
      set held [[$load getInst] isDoNotTouch]
      [$load getInst] setDoNotTouch 0
      $load disconnect
      $load connect $feed
      [$load getInst] setDoNotTouch $held
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
}

set mux_net [lindex $outputs $mux_point]
set stage_guess 30.0
set stages {}
set tails {}
set stage_delay {}
set last_added {}
set last_latency {}
set current $before
for { set round 0 } { $round < 6 } { incr round } {
  set latest [tcl::mathfunc::max {*}[dict values $current]]
  if { $latest - [tcl::mathfunc::min {*}[dict values $current]] <= 12.0 } break
  dict for { name latency } $current {
    if { [dict exists $last_added $name] } {
      dict set stage_delay $name [expr { max(10.0, ($latency - [dict get $last_latency $name]) / [dict get $last_added $name]) }]
    }
  }
  set per_stage {}
  dict for { name latency } $current {
    dict set per_stage $name [expr { [dict exists $stage_delay $name] ? [dict get $stage_delay $name] : $stage_guess }]
  }

  set target $latest

  set added 0
  set this_added {}
  dict for { name latency } $current {
    set gap [expr { $target - $latency }]
    set done [expr { [dict exists $stages $name] ? [dict get $stages $name] : 0 }]
    set step [dict get $per_stage $name]
    set count [expr { $round ? int(floor($gap / $step + 0.5)) : int(floor(0.75 * $gap / $step + 0.25)) }]
    if { !$round && $name ne "top" } {
      set count [expr { max($count, 1) }]
    }
    set count [expr { min($count, 16 - $done) }]
    if { $count <= 0 } continue
    if { $name eq "top" } {
      set net [expr { [dict exists $tails top] ? [dict get $tails top] : $mux_net }]
      set group_loads [lmap iterm [$net getITerms] { if { [$iterm isOutputSignal] } continue; set iterm }]
      lassign [lindex $points_dbu $mux_point] x y
    } else {
      set pin [[instance $name] findITerm scan_clk]
      set net [expr { [dict exists $tails $name] ? [dict get $tails $name] : [$pin getNet] }]
      set group_loads [list $pin]
      lassign [$pin getAvgXY] found x y
    }
    # The delays ahead of the multiplexers are dont_touch: free them while
    # their input moves
    set held {}
    foreach load $group_loads {
      set inst [$load getInst]
      if { [$inst isDoNotTouch] } {
        $inst setDoNotTouch 0
        lappend held $inst
      }
    }
    dict set tails $name [insert_delay scan_delay_${name}_r$round $net $group_loads $count $x \
      [expr { $y + [ord::microns_to_dbu 0.54] + $done * $::row }]]
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    dict incr stages $name $count
    dict set this_added $name $count
    incr added
  }
  if { !$added } break
  set last_added $this_added
  set last_latency $current
  retime
  set current [scan_latencies]
  scan_report "Scan tree round $round" $current
  set spread [expr { [tcl::mathfunc::max {*}[dict values $current]] - [tcl::mathfunc::min {*}[dict values $current]] }]
  set spread_before [expr { $latest - [tcl::mathfunc::min {*}[dict values $last_latency]] }]
  if { $spread > $spread_before } {
    undo_round $round
    dict for { name count } $this_added {
      dict incr stages $name -$count
    }
    retime
    set current $last_latency
    scan_report "Scan tree round $round taken back" [scan_latencies]
    break
  }
  if { $round && $spread > $spread_before - 5.0 } break
}

# The delay stages join the supply nets here; the flow's later stages did so
# only by chance of their own global_connect
global_connect
detailed_placement
retime
set top [mean_arrival $sample scan_clk ""]
puts "Scan tree: [llength $points_dbu] spine buffers, delay stages $stages, top registers [format %.1f $top] ps,\
  [join [lmap name $partitions { format {%s %.1f} $name [partition_latency $name] }] {, }]"

write_db $::env(LAYOUT_DB)
