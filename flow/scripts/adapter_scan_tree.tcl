# -----------------------------------------------------------------------------
# adapter_scan_tree.tcl: scan_clk spine and partitions matched in shift
# -----------------------------------------------------------------------------

# The flow builds trees for the functional clocks only, and scan_clk is
# held in that mode, so its net from the west edge to the four partitions
# and the top's clock multiplexers is left bare. This session reads the
# built tree at the slow corner in shift mode, buffers that net along the
# south edge of the arm, and delays each partition's branch until its
# registers arrive with the top's. The database is saved in place.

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
# as a tree with one branch to each side of the multiplexers, each buffer
# feeding the loads nearest to it. Each point gives x, y and its parent.
set scan_net [[$block findBTerm scan_clk] getNet]
set loads [lmap iterm [$scan_net getITerms] { set iterm }]
set spine_master [$db findMaster BUFx12_ASAP7_75t_R]

# Points from the port, the partitions' scan_clk pins and the multiplexers,
# in um: the west strip, the multiplexers, and two points east of them
# ahead of the last two partitions
proc um_of { dbu } { ord::dbu_to_microns $dbu }
set port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set pins_x {}
set arm_bottom 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "d2d_module" } continue
  lassign [[$inst findITerm scan_clk] getAvgXY] found x y
  lappend pins_x [um_of $x]
  set arm_bottom [expr { max($arm_bottom, [um_of [[$inst getBBox] yMax]]) }]
}
set pins_x [lsort -real $pins_x]
lassign [[instance u_clocks/u_link_mux/u_mux] getLocation] mux_x mux_y
set spine_y [expr { $arm_bottom + 3.85 }]
set spine_points [list \
  [list [expr { [um_of [$port_box xMax]] + 1.5 }] [um_of [$port_box yMin]] -1] \
  [list 8.0 $spine_y 0] \
  [list [um_of $mux_x] $spine_y 1] \
  [list [expr { [lindex $pins_x 2] - 24.0 }] $spine_y 1] \
  [list [expr { [lindex $pins_x 3] - 29.0 }] $spine_y 3]]

set points_dbu [lmap point $spine_points {
  lmap value [lrange $point 0 1] { ord::microns_to_dbu $value }
}]
set nearest {}
foreach load $loads {
  lassign [$load getAvgXY] found x y
  set best 0
  set best_distance 1e18
  for { set i 0 } { $i < [llength $points_dbu] } { incr i } {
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
# Partitions against the top's registers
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
  upvar module_view module_view
  set pin [get_pins $name/scan_clk]
  expr { [arrival $pin scan_clk ""] + [internal_latency $module_view scan_clk [pin_slew $pin ""]] }
}

set partitions [lsort [lmap inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "d2d_module" } continue
  $inst getName
}]]

retime
set sample [register_sample]
set top [mean_arrival $sample scan_clk ""]
set before {}
foreach name $partitions {
  dict set before $name [partition_latency $name]
}
puts "Scan tree before: top registers [format %.1f $top], [join [lmap { name value } $before { format {%s %.1f} $name $value }] {, }]"

set stage_guess 30.0
set stages {}
set tails {}
set current $before
for { set round 0 } { $round < 2 } { incr round } {
  set added 0
  dict for { name latency } $current {
    set gap [expr { $top - $latency }]
    set done [expr { [dict exists $stages $name] ? [dict get $stages $name] : 0 }]
    set per_stage [expr { $done ? max(10.0, ($latency - [dict get $before $name]) / $done) : $stage_guess }]
    set count [expr { int(floor(($round ? 1.0 : 0.75) * $gap / $per_stage + 0.25)) }]
    set count [expr { min($count, 16 - $done) }]
    if { $count <= 0 } continue
    set pin [[instance $name] findITerm scan_clk]
    if { [dict exists $tails $name] } {
      set net [dict get $tails $name]
    } else {
      set net [$pin getNet]
    }
    lassign [$pin getAvgXY] found x y
    dict set tails $name [insert_delay scan_delay_${name}_r$round $net [list $pin] $count $x \
      [expr { $y + [ord::microns_to_dbu 0.54] + $done * $::row }]]
    dict incr stages $name $count
    incr added
  }
  if { !$added } break
  retime
  set top [mean_arrival $sample scan_clk ""]
  foreach name $partitions {
    dict set current $name [partition_latency $name]
  }
  puts "Scan tree round $round: top registers [format %.1f $top], [join [lmap { name value } $current { format {%s %.1f} $name $value }] {, }]"
}

detailed_placement
retime
set top [mean_arrival $sample scan_clk ""]
puts "Scan tree: [llength $points_dbu] spine buffers, delay stages $stages, top registers [format %.1f $top] ps,\
  [join [lmap name $partitions { format {%s %.1f} $name [partition_latency $name] }] {, }]"

write_db $::env(LAYOUT_DB)
