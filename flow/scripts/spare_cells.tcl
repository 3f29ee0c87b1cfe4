# -----------------------------------------------------------------------------
# spare_cells.tcl: spare cell groups on a routed level
# -----------------------------------------------------------------------------

# Spares for metal-only fixes go into a routed, filled database, and no
# existing cell may move. Every instance and net of a group is named
# spare_<group>_..., so one sign-off exception covers them all.

set platform $::env(FLOW_HOME)/platforms/asap7
set rules    $platform/rcx_patterns.rules

# =============================================================================
# Design
# =============================================================================

foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*]] {
  read_liberty $file
}
if { [info exists ::env(MODULE_VIEWS)] } {
  read_liberty $::env(MODULE_VIEWS)/d2d_module_slow.lib
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
}
read_db $::env(LAYOUT_DB)
source $platform/setRC.tcl
set_extraction_rules_file $rules

set block [ord::get_db_block]
set db    [ord::get_db]

proc um { dbu } {
  ord::dbu_to_microns $dbu
}

# Worst setup and hold slack, when constraints are given
proc report_slack { label } {
  if { ![info exists ::env(CONSTRAINTS_SDC)] } return
  extract_parasitics -ext_model_file $::rules -for_timing
  puts [format "Spares %s: worst setup slack %.1f ps, worst hold slack %.1f ps (slow)" $label \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Utilization as the layout checks count it: cells without fillers, SRAMs
# and other macros as used area, partitions and full blockages outside
proc utilization { block } {
  set core [$block getCoreArea]
  set free [expr { [um [$core dx]] * [um [$core dy]] }]
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] && [$blockage getMaxDensity] in { 0 0.0 100 100.0 } } {
      set box [$blockage getBBox]
      set free [expr { $free - [um [$box dx]] * [um [$box dy]] }]
    }
  }
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "CORE_SPACER" } continue
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$master getName] eq "d2d_module" } {
      set free [expr { $free - $area }]
    } elseif { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } else {
      set cells [expr { $cells + $area }]
    }
  }
  list $cells $macros $free [expr { ($cells + $macros) / $free }]
}

if { [info exists ::env(CONSTRAINTS_SDC)] } {
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
}
report_slack before

lassign [utilization $block] cells_before macros free_area utilization_before
puts [format "Spares before: %.1f um2 of standard cells, utilization %.2f%% ((%.1f + %.1f) / %.1f um2)" \
  $cells_before [expr { 100 * $utilization_before }] $macros $cells_before $free_area]

# =============================================================================
# Existing cells
# =============================================================================

remove_fillers

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# =============================================================================
# Targets
# =============================================================================

# Each group takes an equal share of the logic cells: the cells are halved
# along the longer side of their extent until a share remains, and its
# group goes to the cell nearest the share's centre. Buffers, inverters,
# delay cells, ties, taps and macros do not count. Where SPARE_UNITS lists
# instance prefixes, only the cells of those units count. The gates that
# synthesis left unnamed lie among them.
set units [expr { [info exists ::env(SPARE_UNITS)] ? $::env(SPARE_UNITS) : "" }]
set points {}
set unit_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [regexp {^(BUF|INV|HB)} [$master getName]] } continue
  set unit ""
  if { [llength $units] } {
    set name [string map { \\ {} } [$inst getName]]
    foreach prefix $units {
      if { [string match $prefix/* $name] } {
        set unit $prefix
      }
    }
    if { $unit eq "" } continue
  }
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
  puts [format "Spares: %-10s %6d logic cells, %4d groups" [expr { $unit eq "" ? "all" : $unit }] $cells \
    [expr { [dict exists $unit_groups $unit] ? [dict get $unit_groups $unit] : 0 }]]
}

# =============================================================================
# Spare groups
# =============================================================================

# Contents of a group: kind, master, count and the tie of every input. A
# mux is an AO22 with a spare inverter on its select, as the library has no
# mux cell. NAND inputs are tied high and NOR inputs low, so each becomes an
# inverter when one input is rewired. Flops get no dont_touch, because such
# a flop stops the clock tree builder. Their clock stays tied low until a
# fix moves it onto a nearby leaf of the tree.
set contents {
  ff   DFFHQNx1_ASAP7_75t_R 2 { D lo CLK lo }
  nand NAND2x1_ASAP7_75t_R  2 { A hi B hi }
  nor  NOR2x1_ASAP7_75t_R   2 { A lo B lo }
  inv  INVx1_ASAP7_75t_R    3 { A lo }
  mux  AO22x1_ASAP7_75t_R   1 { A1 lo A2 lo B1 lo B2 lo }
}
set tie_masters { lo TIELOx1_ASAP7_75t_R hi TIEHIx1_ASAP7_75t_R }
set tie_pins    { lo L hi H }

global_route -start_incremental

set spares {}
set spare_nets {}
foreach target $targets {
  set group [llength $spares]
  lassign $target x y
  set members {}

  # Ties and their nets
  set tie_nets {}
  foreach { tie master_name } $tie_masters {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_tie$tie]
    set net  [odb::dbNet_create $block spare_${group}_$tie]
    [$inst findITerm [dict get $tie_pins $tie]] connect $net
    $inst setDoNotTouch 1
    dict set tie_nets $tie $net
    lappend members $inst
    lappend spare_nets $net
  }

  # Gates and flops, every input on a tie
  foreach { kind master_name count pins } $contents {
    for { set index 0 } { $index < $count } { incr index } {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_$kind$index]
      foreach { pin tie } $pins {
        [$inst findITerm $pin] connect [dict get $tie_nets $tie]
      }
      if { $kind ne "ff" } {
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

# Existing cells are locked while the spares are legalized
foreach name [dict keys $placed] {
  set inst [$block findInst $name]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach name [dict keys $placed] {
  [$block findInst $name] setPlacementStatus [lindex [dict get $placed $name] 2]
}
check_placement

# =============================================================================
# Routing
# =============================================================================

global_route -end_incremental

set drc_file [file rootname $::env(OUT_DB)]_drc.rpt
detailed_route -output_drc $drc_file
set violations 0
if { [file exists $drc_file] } {
  set file [open $drc_file]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}

# Fillers of every flavour, since each threshold voltage has its own implant
filler_placement { DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* }
global_connect

# =============================================================================
# Checks
# =============================================================================

# Existing cells in place
set moved {}
foreach { name state } $placed {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    lappend moved "$name removed"
  } elseif { [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $state } {
    lappend moved "$name from $state to [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]"
  }
}

# Spares routed and on the supplies
set faults {}
foreach net $spare_nets {
  if { [$net getWire] eq "NULL" } {
    lappend faults "[$net getName] not routed"
  }
}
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
    lassign [$inst getLocation] inst_x inst_y
    set displacement [expr { max($displacement, [um [expr { abs($inst_x - $x) + abs($inst_y - $y) }]]) }]
  }
}

report_slack after

lassign [utilization $block] cells_after macros free_area utilization_after
puts [format "Spares: %d groups, %d cells, %.2f um2, at most %.1f um from their targets" \
  [llength $spares] $spare_cells $spare_area $displacement]
puts [format "Spares after: %.1f um2 of standard cells, utilization %.2f%% ((%.1f + %.1f) / %.1f um2)" \
  $cells_after [expr { 100 * $utilization_after }] $macros $cells_after $free_area]
puts "Spares: $violations detailed route violations, [llength $moved] existing cells moved, [llength $faults] faults"

if { [info exists ::env(SPARE_REPORT)] } {
  set file [open $::env(SPARE_REPORT) w]
  puts $file [format "%-20s %-24s %10s %10s" name master x y]
  foreach spare $spares {
    foreach inst [lindex $spare 3] {
      lassign [$inst getLocation] x y
      puts $file [format "%-20s %-24s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
    }
  }
  close $file
}

if { [llength $moved] } {
  error "existing cells moved: [lrange $moved 0 9]"
}
if { [llength $faults] } {
  error "spare faults: [lrange $faults 0 9]"
}
if { $violations } {
  error "$violations detailed route violations, see $drc_file"
}

write_db $::env(OUT_DB)
