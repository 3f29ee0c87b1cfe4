# -----------------------------------------------------------------------------
# check_layout.tcl: floorplan, scan and constraint targets of a level
# -----------------------------------------------------------------------------

# Runs on the floorplan database (STAGE=floorplan), the placed one
# (STAGE=place) or the routed one (STAGE=final) and exits 1 if any check
# fails.

set level   $::env(LEVEL)
set stage   $::env(STAGE)
set results $::env(RESULTS)

# =============================================================================
# Targets of the specification, per level
# =============================================================================

set targets {
  d2d_module {
    utilization    0.58
    top_layer      M6
    supply_layer   M6
    band_height    40
    scan_chains    8
    scan_first     0
    slvt_share     0.28
    macro_orients  {}
    plain_spares   1
  }
  d2d_adapter {
    utilization    0.52
    top_layer      M7
    supply_layer   M7
    band_height    0
    scan_chains    8
    scan_first     32
    slvt_share     0.28
    macro_orients  { fakeram_256x128 {MY} d2d_module {R0} }
    channel_width  12
    plain_spares   0
  }
}
set target [dict get $targets $level]

# The partition of the east layout has its band along the west edge, checked
# below, and its spare flops are scan flops in the chains
set east [expr { [info exists ::env(LAYOUT)] && $::env(LAYOUT) eq "east" }]
if { $level eq "d2d_module" && $east } {
  dict set target band_height  0
  dict set target plain_spares 0
}

# Settings of the flow, read from its configuration
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if { [regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

# =============================================================================
# Reporting
# =============================================================================

# A failed check whose key (LEVEL_layout_NAME, spaces as underscores) has a
# row in tb/pending, the project's one list of open items, is reported OPEN
# and does not fail the stage, as the sign-off command treats its own
set pending_keys {}
set pending_file [file join [file dirname [info script]] .. tb pending]
if { [file readable $pending_file] } {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^(\S+)\s+\S} $line -> key] } {
      lappend pending_keys $key
    }
  }
  close $file
}

set failures 0
set open_items 0
proc check { name passed detail } {
  set key "$::level\_layout_[string map { " " _ } $name]"
  if { $passed } {
    puts [format "PASS  %-28s %s" $name $detail]
  } elseif { $key in $::pending_keys } {
    puts [format "OPEN  %-28s %s (listed as %s)" $name $detail $key]
    incr ::open_items
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr ::failures
  }
}
proc figure { name value } {
  puts [format "      %-28s %s" $name $value]
}
proc um { dbu } {
  ord::dbu_to_microns $dbu
}

# =============================================================================
# Design
# =============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [glob $lib_dir/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*] {
  read_liberty $file
}
foreach file [split [string trim [expr { [info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : "" }]]] {
  if { $file ne "" } { read_liberty $file }
}
read_db $results/[dict get { floorplan 2_floorplan.odb place 3_place.odb final 6_final.odb } $stage]

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set tech  [ord::get_db_tech]

# =============================================================================
# Constraints: every query matches, every endpoint is timed
# =============================================================================

# The queries of the constraints are wrapped while the file is read, so a
# pattern that finds nothing is caught. Queries with -quiet may find nothing.
set unmatched {}
foreach command { get_ports get_pins get_cells get_nets get_clocks } {
  rename $command _check_$command
  proc $command { args } [string map [list COMMAND $command] {
    set found [_check_COMMAND {*}$args]
    if { ![llength $found] && "-quiet" ni $args } {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(CONSTRAINTS_SDC)
foreach command { get_ports get_pins get_cells get_nets get_clocks } {
  rename $command {}
  rename _check_$command $command
}
check "constraints match" [expr { ![llength $unmatched] }] \
  "[llength $unmatched] queries find nothing [lrange $unmatched 0 3]"

if { $stage in { place final } } {
  set report [with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  }]

  # A hardened block's timing view holds the checks of both modes, so in one
  # mode its clock pins of the other are held by case analysis and their
  # checks have no clock. Such a pin is accepted only while it is held, and
  # an endpoint that it leaves unconstrained only if another clock times it.
  set sections {}
  set section ""
  foreach line [split $text \n] {
    if { [regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section] } {
      dict set sections $section {}
    } elseif { $section ne "" && [regexp {^  (\S+)$} $line -> item] } {
      dict lappend sections $section $item
    } elseif { [regexp {^Warning:} $line] } {
      dict set sections $line {}
      set section ""
    }
  }
  set held {}
  set unexplained {}
  set timed_elsewhere 0
  set hold_only 0
  dict for { section items } $sections {
    if { $section eq "unclocked register/latch pins" } {
      foreach item $items {
        set pin [get_pins -quiet $item]
        if { [llength $pin] && [sta::pin_sim_logic_value $pin] in { 0 1 } } {
          lappend held $item
        } else {
          lappend unexplained "unclocked $item"
        }
      }
    } elseif { $section eq "unconstrained endpoints" } {
      set pins [get_pins -quiet $items]
      set timed {}
      if { [llength $pins] } {
        foreach path_end [find_timing_paths -to $pins -group_path_count [llength $items] -endpoint_path_count 1] {
          dict set timed [get_full_name [$path_end pin]] 1
        }
      }
      # The scan ports' setup is cut in mode func by exception and their
      # hold stays timed, so an endpoint with a hold path counts as timed
      set hold_timed {}
      if { [llength $pins] } {
        foreach path_end [find_timing_paths -path_delay min -to $pins -group_path_count [llength $items] -endpoint_path_count 1] {
          dict set hold_timed [get_full_name [$path_end pin]] 1
        }
      }
      foreach item $items {
        if { [dict exists $timed $item] } {
          incr timed_elsewhere
        } elseif { [dict exists $hold_timed $item] } {
          incr hold_only
        } else {
          lappend unexplained "unconstrained $item"
        }
      }
    } else {
      lappend unexplained $section
    }
  }
  if { [llength $held] && $timed_elsewhere == 0 } {
    set detail "every endpoint is constrained and clocked, [llength $held] clock pins held by case analysis"
  } elseif { [llength $held] } {
    set detail "every endpoint is constrained and clocked, [llength $held] clock pins held by case analysis\
      ([lrange $held 0 3]), $timed_elsewhere endpoints timed by another clock beside them"
  } else {
    set detail "every endpoint is constrained and clocked"
  }
  if { $hold_only } {
    append detail ", $hold_only with hold alone under the exceptions"
  }
  check "timed endpoints" [expr { ![llength $unexplained] }] \
    [expr { [llength $unexplained] ? "[llength $unexplained] left: [lrange $unexplained 0 5]" : $detail }]
}

# =============================================================================
# Supplies
# =============================================================================

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni { POWER GROUND } } continue
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr open_supplies
    }
  }
}
check "supply pins joined" [expr { $open_supplies == 0 }] "$open_supplies open supply pins"

foreach net_name { VDD VSS } {
  set floorplanning [expr { $stage eq "floorplan" ? "-floorplanning" : "" }]
  set grid_ok [expr { ![catch { check_power_grid -net $net_name {*}$floorplanning } message] }]
  check "grid of $net_name" $grid_ok [expr { $grid_ok ? "every shape joined" : $message }]
  set pins [lsort -unique [lmap box [[[$block findBTerm $net_name] getBPins] getBoxes] { [$box getTechLayer] getName }]]
  check "$net_name pins" [expr { $pins eq [list [dict get $target supply_layer]] }] "on $pins"
}

# =============================================================================
# Routing layers
# =============================================================================

set top_layer [dict get $target top_layer]
check "top routing layer" [expr { [dict get $settings MAX_ROUTING_LAYER] eq $top_layer }] \
  "flow MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], target $top_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } { incr high_pins }
    }
  }
}
check "pins under top layer" [expr { $high_pins == 0 }] "$high_pins pin shapes above $top_layer"

# =============================================================================
# Utilization and macros
# =============================================================================

# The top's notch lies east of the arm and above the channel over the
# partitions, by the flow's settings. Its placement blockage is taken off
# the routed database before the GDS is written, so the notch is not read
# from it.
set notch_area 0.0
if { $level eq "d2d_adapter" && $east } {
  # The east layout's notch lies west of its channel above the foot
  set notch_cfg_y [dict get $settings ADAPTER_NOTCH_BOTTOM]
  set notch_cfg_east [expr { [dict get $settings ADAPTER_ARM_WIDTH] - [dict get $settings ADAPTER_NOTCH_CHANNEL] }]
  set notch_area [expr { ($notch_cfg_east - [um [$core xMin]]) * ([um [$core yMax]] - $notch_cfg_y) }]
} elseif { $level eq "d2d_adapter" } {
  set partition_height [um [[[ord::get_db] findMaster d2d_module] getHeight]]
  set notch_cfg_x [dict get $settings ADAPTER_ARM_WIDTH]
  set notch_cfg_y [expr { [dict get $settings ADAPTER_CORE_INSET] + [dict get $settings ADAPTER_STRIP_HEIGHT] \
    + $partition_height + [dict get $settings ADAPTER_NOTCH_CHANNEL] }]
  set notch_area [expr { ([um [$core xMax]] - $notch_cfg_x) * ([um [$core yMax]] - $notch_cfg_y) }]
}

# Full placement blockages other than the notch's, and the notch, are
# outside the block
set core_area [expr { [um [$core dx]] * [um [$core dy]] - $notch_area }]
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] && [$blockage getMaxDensity] in { 0 0.0 100 100.0 } } {
    set box [$blockage getBBox]
    if { $level eq "d2d_adapter" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } continue
    if { $level eq "d2d_adapter" && $east && [$box xMin] == [$die xMin] && [$box yMax] == [$die yMax] } continue
    set core_area [expr { $core_area - [um [$box dx]] * [um [$box dy]] }]
  }
}
set cell_area 0.0
set macro_area 0.0
set slvt 0
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" } continue
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  incr cells
  if { [string match *_SL [$master getName]] } { incr slvt }
}
set utilization [expr { $cell_area / ($core_area - $macro_area) }]
if { $stage eq "floorplan" } {
  check "utilization" [expr { $utilization <= [dict get $target utilization] }] \
    [format "%.1f%% of %.0f um2 (%.0f um2 of cells), target %.0f%%" \
      [expr { 100 * $utilization }] [expr { $core_area - $macro_area }] $cell_area \
      [expr { 100 * [dict get $target utilization] }]]
} elseif { $stage eq "place" } {
  figure "placed utilization" [format "%.1f%% (%.0f um2 of cells in %d cells)" [expr { 100 * $utilization }] $cell_area $cells]
}
# The specification's utilization holds for the finished layout, with the
# clock tree, the repair and hold buffers and the taps, but not the fillers
# and decaps
if { $stage eq "final" } {
  check "routed utilization" [expr { $utilization <= [dict get $target utilization] }] \
    [format "%.1f%% of %.0f um2 (%.0f um2 in %d cells), target %.0f%%" \
      [expr { 100 * $utilization }] [expr { $core_area - $macro_area }] $cell_area $cells \
      [expr { 100 * [dict get $target utilization] }]]
}
if { $stage in { place final } } {
  check "SLVT share" [expr { $slvt <= [dict get $target slvt_share] * $cells }] \
    [format "%.1f%% of %d cells, limit %.0f%%" [expr { 100.0 * $slvt / $cells }] $cells [expr { 100 * [dict get $target slvt_share] }]]
}

set orients [dict get $target macro_orients]
foreach macro $macros {
  set master_name [[$macro getMaster] getName]
  set box [$macro getBBox]
  set legal [expr { [$macro getPlacementStatus] in { FIRM LOCKED COVER } }]
  set inside [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }]
  set orient_ok [expr { [dict exists $orients $master_name] && [$macro getOrient] in [dict get $orients $master_name] }]
  set overlaps 0
  foreach other $macros {
    if { $other eq $macro } continue
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      incr overlaps
    }
  }
  check "macro [$macro getName]" [expr { $legal && $inside && $orient_ok && !$overlaps }] \
    "[$macro getPlacementStatus] [$macro getOrient] at ([um [$box xMin]], [um [$box yMin]]), inside $inside, overlaps $overlaps"
}
if { ![llength $macros] } {
  figure "macros" "none at this level"
}

# =============================================================================
# Pin sides
# =============================================================================

proc pin_centre { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc ports_matching { pattern } {
  lmap bterm [[ord::get_db_block] getBTerms] {
    if { ![string match $pattern [$bterm getName]] } continue
    $bterm getName
  }
}

set width  [um [$die xMax]]
set height [um [$die yMax]]

if { $level eq "d2d_module" && !$east } {
  # PHY lanes along the south edge, in lane order
  set south_off 0
  set lane_order_ok 1
  set previous -1.0
  for { set bit 0 } { $bit < 136 } { incr bit } {
    foreach port [list "phy_rx_data\[$bit\]" "phy_tx_data\[$bit\]"] {
      lassign [pin_centre $port] x y
      if { $y > 0.1 } { incr south_off }
    }
    lassign [pin_centre "phy_tx_data\[$bit\]"] x
    if { $bit % 4 == 0 } {
      lassign [pin_centre "phy_rx_data\[$bit\]"] lane_x
      if { $lane_x < $previous } { set lane_order_ok 0 }
      set previous $lane_x
    }
  }
  set phy_span [lmap port [ports_matching phy_*] { lindex [pin_centre $port] 0 }]
  set spread [expr { ([tcl::mathfunc::max {*}$phy_span] - [tcl::mathfunc::min {*}$phy_span]) / $width }]
  check "PHY pins south" [expr { $south_off == 0 && $spread > 0.9 }] \
    [format "%d off the edge, %.0f%% of the width" $south_off [expr { 100 * $spread }]]
  check "PHY lane order" $lane_order_ok "lanes rise from west to east"

  # Top-facing ports in the west 60% of the north edge, clocks at the centre
  set north_off 0
  foreach pattern { half_* cfg_* ctl_* rst_* scan_* } {
    foreach port [ports_matching $pattern] {
      if { $port eq "scan_clk" } continue
      lassign [pin_centre $port] x y
      if { $y < $height - 0.1 || $x > 0.6 * $width } { incr north_off }
    }
  }
  check "top-facing pins north" [expr { $north_off == 0 }] "$north_off outside the west 60% of the north edge"
  set clock_off 0
  foreach port { clk_link scan_clk } {
    lassign [pin_centre $port] x y
    if { $y < $height - 0.1 || abs($x - $width / 2) > 1.0 } { incr clock_off }
  }
  check "clock pins north centre" [expr { $clock_off == 0 }] "$clock_off clock pins away from the centre"

  # North band: no M6 signal track left open between the straps
  set m6 [$tech findLayer M6]
  set band_bottom [expr { [$die yMax] - [ord::microns_to_dbu [dict get $target band_height]] }]
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] eq $m6 && [$box yMin] >= $band_bottom - 1 } {
      set blocked [expr { $blocked + [$box dy] }]
    }
  }
  set strap_cover 0
  foreach net_name { VDD VSS } {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box getTechLayer] eq $m6 && [$box yMax] > $band_bottom && [$box getDX] > [$box getDY] } {
          set strap_cover [expr { $strap_cover + min([$box yMax], [$die yMax]) - max([$box yMin], $band_bottom) }]
        }
      }
    }
  }
  set covered [expr { double($blocked + $strap_cover) / ([$die yMax] - $band_bottom) }]
  check "M6 band" [expr { $covered > 0.999 && $strap_cover > 0 }] \
    [format "%.1f%% of the north %s um blocked for signals or held by straps" [expr { 100 * $covered }] [dict get $target band_height]]
}

# =============================================================================
# Partition of the east layout: PHY pins east, top-facing pins west
# =============================================================================

if { $level eq "d2d_module" && $east } {
  # PHY lanes along the east edge, in lane order from the south
  set east_off 0
  set lane_order_ok 1
  set previous -1.0
  set bits [llength [ports_matching {phy_rx_data\[*}]]
  for { set bit 0 } { $bit < $bits } { incr bit } {
    foreach port [list "phy_rx_data\[$bit\]" "phy_tx_data\[$bit\]"] {
      lassign [pin_centre $port] x y
      if { $x < $width - 0.1 } { incr east_off }
    }
    if { $bit % 4 == 0 } {
      lassign [pin_centre "phy_rx_data\[$bit\]"] x lane_y
      if { $lane_y < $previous } { set lane_order_ok 0 }
      set previous $lane_y
    }
  }
  set phy_span [lmap port [ports_matching phy_*] { lindex [pin_centre $port] 1 }]
  set spread [expr { ([tcl::mathfunc::max {*}$phy_span] - [tcl::mathfunc::min {*}$phy_span]) / $height }]
  check "PHY pins east" [expr { $east_off == 0 && $spread > 0.9 }] \
    [format "%d off the edge, %.0f%% of the height" $east_off [expr { 100 * $spread }]]
  check "PHY lane order" [expr { $lane_order_ok && $bits > 0 }] "lanes rise from south to north"

  # Top-facing ports in the south 60% of the west edge, clocks at the centre
  set west_off 0
  foreach pattern { half_* cfg_* ctl_* rst_* scan_* } {
    foreach port [ports_matching $pattern] {
      if { $port eq "scan_clk" } continue
      lassign [pin_centre $port] x y
      if { $x > 0.1 || $y > 0.6 * $height } { incr west_off }
    }
  }
  check "top-facing pins west" [expr { $west_off == 0 }] "$west_off outside the south 60% of the west edge"
  set clock_off 0
  foreach port { clk_link scan_clk } {
    lassign [pin_centre $port] x y
    if { $x > 0.1 || abs($y - $height / 2) > 1.0 } { incr clock_off }
  }
  check "clock pins west centre" [expr { $clock_off == 0 }] "$clock_off clock pins away from the centre"

  # Signal pins on the horizontal layers M4 and M6, each on a track of its
  # layer, so the top's wires meet them on their grid
  set off_track {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in { POWER GROUND } } continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set centre_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { [$layer getName] ni { M4 M6 } } {
      lappend off_track "[$bterm getName] on [$layer getName]"
      continue
    }
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    if { ($centre_y - $origin) % $step != 0 } {
      lappend off_track "[$bterm getName] at y = [um $centre_y]"
    }
  }
  check "pins on tracks" [expr { ![llength $off_track] }] \
    [expr { [llength $off_track] ? "[llength $off_track] off: [lrange $off_track 0 3]" : "every signal pin on an M4 or M6 track" }]

  # West band: no M6 signal track left open between the straps, from the
  # core's edge to the band's depth
  set m6 [$tech findLayer M6]
  set band_depth [expr { [dict exists $settings M6_WEST_BAND] ? [dict get $settings M6_WEST_BAND] : 0 }]
  set band_left [[$block getCoreArea] xMin]
  set band_right [expr { [$die xMin] + [ord::microns_to_dbu $band_depth] }]
  set spans {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] eq $m6 && [$box xMin] <= $band_left && [$box xMax] >= $band_right } {
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
  foreach net_name { VDD VSS } {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box getTechLayer] eq $m6 && [$box xMin] <= $band_left && [$box xMax] >= $band_right && [$box getDX] > [$box getDY] } {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set covered 0
  set reach [$die yMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    set low [expr { max($low, $reach) }]
    if { $high > $low } { incr covered [expr { $high - $low }] }
    set reach [expr { max($reach, $high) }]
  }
  set covered [expr { double($covered) / [$die dy] }]
  check "M6 band" [expr { $band_depth > 0 && $covered > 0.999 && [dict get $settings M6_BAND_HEIGHT] == 0 }] \
    [format "%.1f%% of the west %s um blocked for signals or held by straps" [expr { 100 * $covered }] $band_depth]
}

# =============================================================================
# Top: L-shaped outline, partition row, SRAM column, channels and pin sides
# =============================================================================

if { $level eq "d2d_adapter" && !$east } {
  set strip         [dict get $settings ADAPTER_STRIP_HEIGHT]
  set arm_width     [dict get $settings ADAPTER_ARM_WIDTH]
  set channel_limit [dict get $target channel_width]
  set partitions [lsort -dictionary -index 0 [lmap macro $macros {
    if { [[$macro getMaster] getName] ne "d2d_module" } continue
    list [$macro getName] $macro
  }]]
  set partitions [lmap item $partitions { lindex $item 1 }]
  set srams [lmap macro $macros { if { [[$macro getMaster] getName] ne "fakeram_256x128" } continue; set macro }]
  set arm_bottom [um [[[lindex $partitions 0] getBBox] yMax]]

  # Notch: a hard placement blockage until the routed database, wiring
  # obstructions on every layer, and no rows
  set notch [odb::Rect]
  $notch init [ord::microns_to_dbu $notch_cfg_x] [ord::microns_to_dbu $notch_cfg_y] [$die xMax] [$die yMax]
  set blocked 0
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] || [$blockage getMaxDensity] ni { 0 0.0 100 100.0 } } continue
    set box [$blockage getBBox]
    if { [$box xMin] == [$notch xMin] && [$box yMin] == [$notch yMin] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } {
      set blocked 1
    }
  }
  check "notch blockage" [expr { $blocked || $stage eq "final" }] \
    [format "x %.3f to %.3f, y %.3f to %.3f um, %s" [um [$notch xMin]] $width [um [$notch yMin]] $height \
      [expr { $blocked ? "blocked for placement" : ($stage eq "final" ? "its blockage taken off the routed database" : "not blocked for placement") }]]
  set notch_bottom [um [$notch yMin]]
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { abs([um [$box xMin]] - $arm_width) < 0.01 && [$box yMax] == [$die yMax] && [$box xMax] == [$die xMax] } {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set open_layers [lmap layer [$tech getLayers] {
    if { [$layer getType] ne "ROUTING" || [$layer getName] in $covered } continue
    $layer getName
  }]
  check "notch obstructions" [expr { ![llength $open_layers] }] \
    [expr { [llength $open_layers] ? "open on $open_layers" : "every routing layer closed" }]
  set notch_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] > [$notch xMin] && [$box yMin] >= [$notch yMin] } { incr notch_rows }
  }
  check "no rows in the notch" [expr { $notch_rows == 0 }] "$notch_rows rows reach into it"
  set notch_cells 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin] } { incr notch_cells }
  }
  check "no cells in the notch" [expr { $notch_cells == 0 }] "$notch_cells cells reach into it"

  # Partitions in a row on the south strip; their gaps are the clock channel
  set row_ok 1
  set gaps {}
  set previous_x 0.0
  foreach partition $partitions {
    set box [$partition getBBox]
    if { abs([um [$box yMin]] - [um [$core yMin]] - $strip) > 0.001 } { set row_ok 0 }
    lappend gaps [expr { [um [$box xMin]] - $previous_x }]
    set previous_x [um [$box xMax]]
  }
  lappend gaps [expr { $width - $previous_x }]
  check "partition row" [expr { $row_ok && [llength $partitions] == 4 && [lindex $gaps 2] > 0 && [lindex $gaps 0] == 0 && [lindex $gaps 1] == 0 && [lindex $gaps 3] == 0 && [lindex $gaps 4] == 0 }] \
    [format "on the %.2f um south strip above the core's edge, gaps west to east %s um" $strip [lmap gap $gaps { format %.3f $gap }]]

  # SRAMs: two rows of four, each pin edge facing the channel east of it
  set rows {}
  foreach sram $srams {
    dict lappend rows [format %.1f [um [[$sram getBBox] yMin]]] [list [um [[$sram getBBox] xMin]] $sram]
  }
  set facing 0
  set sram_channels {}
  dict for { row members } $rows {
    set ordered [lmap item [lsort -real -index 0 $members] { lindex $item 1 }]
    foreach sram $ordered {
      set pin [[$sram findITerm {addr_in[0]}] getBBox]
      if { [$pin xMax] >= [[$sram getBBox] xMax] - 1 } {
        incr facing
      }
    }
    foreach left [lrange $ordered 0 end-1] right [lrange $ordered 1 end] {
      lappend sram_channels [expr { [um [[$right getBBox] xMin]] - [um [[$left getBBox] xMax]] }]
    }
  }
  check "SRAM column" [expr { [dict size $rows] == 2 && [llength $srams] == 8 && $facing == 8 }] \
    [format "%d SRAMs in rows at y = %s um, %d with the pin edge east" [llength $srams] [dict keys $rows] $facing]

  # Channels of the top
  set clock_channel [lindex $gaps 2]
  set notch_channel [expr { $notch_bottom - $arm_bottom }]
  set widths [concat [list $clock_channel $notch_channel $strip] $sram_channels]
  set widest [tcl::mathfunc::max {*}$widths]
  check "channels" [expr { $widest <= $channel_limit }] \
    [format "clock %.3f, under the notch %.2f, south strip %.2f, SRAM pairs %s um; limit %s" \
      $clock_channel $notch_channel $strip [lmap channel $sram_channels { format %.2f $channel }] $channel_limit]

  # Utilization of the specification: SRAMs and cells over the block's area
  # outside the partitions and the notch
  set sram_area 0.0
  foreach sram $srams {
    set box [$sram getBBox]
    set sram_area [expr { $sram_area + [um [$box dx]] * [um [$box dy]] }]
  }
  set partition_area 0.0
  foreach partition $partitions {
    set box [$partition getBBox]
    set partition_area [expr { $partition_area + [um [$box dx]] * [um [$box dy]] }]
  }
  set free_area [expr { $core_area - $partition_area }]
  set top_utilization [expr { ($sram_area + $cell_area) / $free_area }]
  check "utilization with SRAMs" [expr { $top_utilization <= [dict get $target utilization] }] \
    [format "%.1f%%: (%.0f um2 SRAMs + %.0f um2 cells) / %.0f um2, target %.0f%%" [expr { 100 * $top_utilization }] \
      $sram_area $cell_area $free_area [expr { 100 * [dict get $target utilization] }]]

  # PHY ports on the south edge, each right below its partition pin
  set phy_off 0
  set phy_count 0
  set module 0
  foreach partition $partitions {
    foreach iterm [$partition getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { ![string match phy_* $pin] } continue
      set box [$iterm getBBox]
      lassign [pin_centre [string map [list phy_ phy${module}_] $pin]] x y
      if { $y > 0.1 || abs($x - [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]) > 0.05 } { incr phy_off }
      incr phy_count
    }
    incr module
  }
  check "PHY pins below partitions" [expr { $phy_off == 0 && $phy_count > 0 }] "$phy_off of $phy_count away from their partition pin"

  lassign [pin_centre clk_link] x y
  set channel_west [um [[[lindex $partitions 1] getBBox] xMax]]
  check "clock pin mid-south" [expr { $y < 0.1 && $x > $channel_west && $x < $channel_west + $clock_channel }] \
    [format "clk_link at (%.3f, %.3f)" $x $y]

  set fdi_off 0
  set fdi_ports [ports_matching fdi_*]
  foreach port $fdi_ports {
    lassign [pin_centre $port] x y
    if { abs($x - $arm_width) > 0.5 || $y < $notch_bottom } { incr fdi_off }
  }
  check "protocol pins facing notch" [expr { $fdi_off == 0 }] "$fdi_off of [llength $fdi_ports] off the arm's east edge"

  set west_off 0
  set west_count 0
  foreach pattern { reg_* rst_* scan_* } {
    foreach port [ports_matching $pattern] {
      lassign [pin_centre $port] x y
      if { $x > 0.1 || $y < $arm_bottom } { incr west_off }
      incr west_count
    }
  }
  check "register, reset, scan pins west" [expr { $west_off == 0 }] "$west_off of $west_count off the arm's west edge"
}

# =============================================================================
# Top of the east layout: partition column, notch northwest, SRAM row
# =============================================================================

if { $level eq "d2d_adapter" && $east } {
  set arm_width     [dict get $settings ADAPTER_ARM_WIDTH]
  set east_strip    [dict get $settings ADAPTER_EAST_STRIP]
  set south_strip   [dict get $settings ADAPTER_SOUTH_STRIP]
  set channel_limit [dict get $target channel_width]
  set partitions [lsort -dictionary -index 0 [lmap macro $macros {
    if { [[$macro getMaster] getName] ne "d2d_module" } continue
    list [$macro getName] $macro
  }]]
  set partitions [lmap item $partitions { lindex $item 1 }]
  set srams [lmap macro $macros { if { [[$macro getMaster] getName] ne "fakeram_256x128" } continue; set macro }]

  # Notch
  set notch [odb::Rect]
  $notch init [$die xMin] [ord::microns_to_dbu $notch_cfg_y] [ord::microns_to_dbu $notch_cfg_east] [$die yMax]
  set blocked 0
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] || [$blockage getMaxDensity] ni { 0 0.0 100 100.0 } } continue
    set box [$blockage getBBox]
    if { [$box xMin] == [$notch xMin] && [$box yMin] == [$notch yMin] && [$box xMax] == [$notch xMax] && [$box yMax] == [$die yMax] } {
      set blocked 1
    }
  }
  check "notch blockage" [expr { $blocked || $stage eq "final" }] \
    [format "x %.3f to %.3f, y %.3f to %.3f um, %s" [um [$notch xMin]] [um [$notch xMax]] [um [$notch yMin]] $height \
      [expr { $blocked ? "blocked for placement" : ($stage eq "final" ? "its blockage taken off the routed database" : "not blocked for placement") }]]
  set notch_bottom [um [$notch yMin]]
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box xMin] == [$notch xMin] && [$box xMax] == [$notch xMax] && [$box yMin] == [$notch yMin] && [$box yMax] == [$die yMax] } {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set open_layers [lmap layer [$tech getLayers] {
    if { [$layer getType] ne "ROUTING" || [$layer getName] in $covered } continue
    $layer getName
  }]
  check "notch obstructions" [expr { ![llength $open_layers] }] \
    [expr { [llength $open_layers] ? "open on $open_layers" : "every routing layer closed" }]
  set notch_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] < [$notch xMax] && [$box yMin] >= [$notch yMin] } { incr notch_rows }
  }
  check "no rows in the notch" [expr { $notch_rows == 0 }] "$notch_rows rows reach into it"
  set notch_cells 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$box xMin] < [$notch xMax] && [$box yMax] > [$notch yMin] } { incr notch_cells }
  }
  check "no cells in the notch" [expr { $notch_cells == 0 }] "$notch_cells cells reach into it"

  # Partitions in a column along the east strip; their one gap is the clock channel
  set column_ok 1
  set gaps {}
  set previous_y [um [$core yMin]]
  foreach partition $partitions {
    set box [$partition getBBox]
    if { abs([um [$box xMin]] - $arm_width) > 0.001 || abs($width - [um [$box xMax]] - $east_strip) > 0.001 } { set column_ok 0 }
    lappend gaps [expr { [um [$box yMin]] - $previous_y }]
    set previous_y [um [$box yMax]]
  }
  lappend gaps [expr { [um [$core yMax]] - $previous_y }]
  check "partition column" [expr { $column_ok && [llength $partitions] == 4 && [lindex $gaps 2] > 0 && abs([lindex $gaps 0]) < 0.001 && abs([lindex $gaps 1]) < 0.001 && abs([lindex $gaps 3]) < 0.001 && abs([lindex $gaps 4]) < 0.001 }] \
    [format "from x = %.3f beside the %.3f um east strip, gaps south to north %s um" $arm_width $east_strip [lmap gap $gaps { format %.3f $gap }]]
  set pitch_ok 1
  foreach partition $partitions {
    set offset [expr { fmod([um [[$partition getBBox] yMin]] - [um [$core yMin]] + 1e-4, 8.64) }]
    if { $offset > 2e-4 } { set pitch_ok 0 }
  }
  check "partitions on the 8.64 um grid" $pitch_ok "each partition's south edge a multiple of 8.64 um above the core's"

  # SRAMs: one row of eight, each pin edge facing the channel east of it
  set rows {}
  foreach sram $srams {
    dict lappend rows [format %.1f [um [[$sram getBBox] yMin]]] [list [um [[$sram getBBox] xMin]] $sram]
  }
  set facing 0
  set sram_channels {}
  dict for { row members } $rows {
    set ordered [lmap item [lsort -real -index 0 $members] { lindex $item 1 }]
    foreach sram $ordered {
      set pin [[$sram findITerm {addr_in[0]}] getBBox]
      if { [$pin xMax] >= [[$sram getBBox] xMax] - 1 } {
        incr facing
      }
    }
    foreach left [lrange $ordered 0 end-1] right [lrange $ordered 1 end] {
      lappend sram_channels [expr { [um [[$right getBBox] xMin]] - [um [[$left getBBox] xMax]] }]
    }
  }
  check "SRAM row" [expr { [dict size $rows] == 1 && [llength $srams] == 8 && $facing == 8 }] \
    [format "%d SRAMs in rows at y = %s um, %d with the pin edge east" [llength $srams] [dict keys $rows] $facing]

  # Channels of the top
  set clock_channel [lindex $gaps 2]
  set notch_channel [expr { $arm_width - [um [$notch xMax]] }]
  set sram_south [tcl::mathfunc::min {*}[lmap sram $srams { um [[$sram getBBox] yMin] }]]
  set strip [expr { $sram_south - [um [$core yMin]] }]
  set widths [concat [list $clock_channel $notch_channel $east_strip $strip] $sram_channels]
  set widest [tcl::mathfunc::max {*}$widths]
  check "channels" [expr { $widest <= $channel_limit }] \
    [format "clock %.3f, beside the notch %.3f, east strip %.3f, south strip %.2f, SRAMs %s um; limit %s" \
      $clock_channel $notch_channel $east_strip $strip [lmap channel $sram_channels { format %.2f $channel }] $channel_limit]

  # Utilization of the specification
  set sram_area 0.0
  foreach sram $srams {
    set box [$sram getBBox]
    set sram_area [expr { $sram_area + [um [$box dx]] * [um [$box dy]] }]
  }
  set partition_area 0.0
  foreach partition $partitions {
    set box [$partition getBBox]
    set partition_area [expr { $partition_area + [um [$box dx]] * [um [$box dy]] }]
  }
  set free_area [expr { $core_area - $partition_area }]
  set top_utilization [expr { ($sram_area + $cell_area) / $free_area }]
  check "utilization with SRAMs" [expr { $top_utilization <= [dict get $target utilization] }] \
    [format "%.1f%%: (%.0f um2 SRAMs + %.0f um2 cells) / %.0f um2, target %.0f%%" [expr { 100 * $top_utilization }] \
      $sram_area $cell_area $free_area [expr { 100 * [dict get $target utilization] }]]

  # PHY ports on the east edge, each beside its partition pin
  set phy_off 0
  set phy_count 0
  set module 0
  foreach partition $partitions {
    foreach iterm [$partition getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { ![string match phy_* $pin] } continue
      set box [$iterm getBBox]
      lassign [pin_centre [string map [list phy_ phy${module}_] $pin]] x y
      if { $x < $width - 0.1 || abs($y - [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]) > 0.05 } { incr phy_off }
      incr phy_count
    }
    incr module
  }
  check "PHY pins beside partitions" [expr { $phy_off == 0 && $phy_count > 0 }] "$phy_off of $phy_count away from their partition pin"

  lassign [pin_centre clk_link] x y
  set channel_south [um [[[lindex $partitions 1] getBBox] yMax]]
  check "clock pin mid-east" [expr { $x > $width - 0.1 && $y > $channel_south && $y < $channel_south + $clock_channel }] \
    [format "clk_link at (%.3f, %.3f)" $x $y]

  set fdi_off 0
  set fdi_ports [ports_matching fdi_*]
  foreach port $fdi_ports {
    lassign [pin_centre $port] x y
    if { abs($y - $notch_bottom) > 0.5 || $y > $notch_bottom || $x > [um [$notch xMax]] } { incr fdi_off }
  }
  check "protocol pins facing notch" [expr { $fdi_off == 0 }] "$fdi_off of [llength $fdi_ports] off the arm's north edge"

  set south_off 0
  set south_count 0
  foreach pattern { reg_* rst_* scan_* } {
    foreach port [ports_matching $pattern] {
      lassign [pin_centre $port] x y
      if { $y > 0.1 || $x > $arm_width } { incr south_off }
      incr south_count
    }
  }
  check "register, reset, scan pins south" [expr { $south_off == 0 }] "$south_off of $south_count off the arm's south edge"
}

# =============================================================================
# Scan chains
# =============================================================================

if { $stage in { place final } } {
  # The partition's spare flops (spare_*) are plain flops with every input
  # tied, kept out of the chains until a metal fix uses one. The top's are
  # scan flops in its chains, so a plain one there fails like a working one.
  set plain 0
  set spares 0
  foreach inst [$block getInsts] {
    if { ![regexp {^DFF} [[$inst getMaster] getName]] } continue
    if { [string match spare_* [$inst getName]] } {
      incr spares
    } else {
      incr plain
    }
  }
  check "no plain flops" [expr { $plain == 0 && ([dict get $target plain_spares] || $spares == 0) }] \
    "$plain working flops and $spares spare flops without scan"

  # Each chain is traced from its input port, flop by flop, through the
  # buffers and lockup latches that placement may have put between them.
  # Timing repair may also leave a pair of inverters on a scan link.
  proc next_scan_cells { net } {
    set found {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDFH* $master_name] && $pin eq "SI" } {
        lappend found $inst
      } elseif { [string match DLL* $master_name] && $pin eq "D" } {
        lappend found $inst
      } elseif { [regexp {^(BUF|HB|INV)} $master_name] } {
        lappend found {*}[next_scan_cells [[$inst findITerm Y] getNet]]
      }
    }
    return $found
  }

  # The flop behind a scan output, through buffers
  proc scan_out_source { chain } {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
    while { 1 } {
      set drivers [lmap iterm [$net getITerms] { if { ![$iterm isOutputSignal] } continue; $iterm getInst }]
      if { [llength $drivers] != 1 } { return "" }
      set driver [lindex $drivers 0]
      if { ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] } { return $driver }
      set net [[$driver findITerm A] getNet]
    }
  }

  set chained {}
  set lengths {}
  set chain_faults {}
  for { set port [dict get $target scan_first] } { $port < [dict get $target scan_first] + [dict get $target scan_chains] } { incr port } {
    set chain $port
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set trees {}
    set last ""
    while { 1 } {
      set next [next_scan_cells $net]
      if { [llength $next] != 1 } break
      set cell [lindex $next 0]
      if { [string match DLL* [[$cell getMaster] getName]] } {
        set net [[$cell findITerm Q] getNet]
        lappend trees lockup
        continue
      }
      dict set chained [$cell getName] $chain
      incr length
      set last $cell
      set net [[$cell findITerm QN] getNet]
    }
    if { $last eq "" || [scan_out_source $chain] ne $last } {
      lappend chain_faults "chain $chain does not reach scan_out"
    }
    if { $last ne "" && [string match *first_stage* [$last getName]] } {
      lappend chain_faults "chain $chain ends on a synchronizer's first stage"
    }
    lappend lengths $length
  }
  set scan_flops 0
  set spare_scan_flops 0
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } continue
    if { [string match spare_* [$inst getName]] } {
      incr spare_scan_flops
    } else {
      incr scan_flops
    }
  }
  set spares_chained [llength [lsearch -all [dict keys $chained] spare_*]]
  set working_chained [expr { [dict size $chained] - $spares_chained }]
  check "chains cover every flop" [expr { $working_chained == $scan_flops && $spares_chained == $spare_scan_flops }] \
    "$working_chained of $scan_flops working and $spares_chained of $spare_scan_flops spare scan flops chained, lengths $lengths"
  check "chains balanced" [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1 }] "lengths $lengths"
  check "chains end at scan_out" [expr { ![llength $chain_faults] }] [expr { [llength $chain_faults] ? $chain_faults : "every chain ends at its port" }]

  # A chain that changes clock tree does so only through a lockup latch. A
  # tree is named by the first cell behind its buffers and inverters.
  proc clock_root { inst } {
    set net [[$inst findITerm CLK] getNet]
    while { 1 } {
      set drivers [lmap iterm [$net getITerms] { if { ![$iterm isOutputSignal] } continue; $iterm getInst }]
      if { [llength $drivers] != 1 } { return [$net getName] }
      set driver [lindex $drivers 0]
      if { ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]] } { return [$driver getName] }
      set net [[$driver findITerm A] getNet]
    }
  }
  set tree_changes 0
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } continue
    foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
      if { ![$iterm isOutputSignal] } continue
      set driver [$iterm getInst]
      if { [string match SDFH* [[$driver getMaster] getName]] && [clock_root $driver] ne [clock_root $inst] } {
        incr tree_changes
      }
    }
  }
  check "lockup latches" [expr { $tree_changes == 0 }] "$tree_changes flop-to-flop links change clock tree without a latch"

  # A synchronizer's first stage drives its second stage and, through the
  # scan path, only pins that case analysis masks in function: the SI of the
  # next scan flop. A lockup latch, a port or any other load there is a
  # second timed fan-out, which the crossing check rejects.
  set sync_faults {}
  foreach inst [$block getInsts] {
    if { ![string match *first_stage* [$inst getName]] } continue
    set qn [$inst findITerm QN]
    if { $qn eq "NULL" } { set qn [$inst findITerm Q] }
    set net [$qn getNet]
    set extra {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } continue
      set load [$iterm getInst]
      if { [string match *second_stage* [$load getName]] && [[$iterm getMTerm] getName] eq "D" } continue
      if { [string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI" } continue
      if { [regexp {^(BUF|INV|HB)} [[$load getMaster] getName]] } continue
      lappend extra "[$load getName]/[[$iterm getMTerm] getName]"
    }
    if { [llength [$net getBTerms]] } {
      lappend extra "port [[lindex [$net getBTerms] 0] getName]"
    }
    if { [llength $extra] } {
      lappend sync_faults "[$inst getName] feeds [join $extra {, }]"
    }
  }
  check "synchronizer first stages" [expr { ![llength $sync_faults] }] \
    [expr { [llength $sync_faults] ? [join $sync_faults {; }] : "each feeds its second stage and scan inputs only" }]

  # The scan enable reaches its flops through a buffer tree
  set enable_net [[$block findBTerm scan_en] getNet]
  set direct [llength [lmap iterm [$enable_net getITerms] { if { ![$iterm isInputSignal] } continue; set iterm }]]
  check "scan_en buffer tree" [expr { $direct < 100 }] "the port drives $direct pins directly"
}

# =============================================================================
# Verdict
# =============================================================================

if { $failures } {
  puts "$level $stage: $failures checks failed"
  exit 1
}
if { $open_items } {
  puts "$level $stage: every check passed but $open_items listed as open"
  exit 0
}
puts "$level $stage: every check passed"
