# -----------------------------------------------------------------------------
# adapter_floorplan.tcl: L-shaped top, partitions, SRAM column, pins
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

proc um { dbu } { ord::dbu_to_microns $dbu }
proc dbu { um } { ord::microns_to_dbu $um }

# Instances of one master, in name order
proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  if { ![llength $found] } {
    error "no instance of $master_name"
  }
  lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }
}

# The core lies inside the die at the south and north edges
# (adapter_tracks.tcl); heights count from the core's edges
set core          [$block getCoreArea]
set width         [um [$die xMax]]
set core_bottom   [um [$core yMin]]
set height        [um [$core yMax]]
set strip         $::env(ADAPTER_STRIP_HEIGHT)
set clock_channel $::env(ADAPTER_CLOCK_CHANNEL)
set arm_width     $::env(ADAPTER_ARM_WIDTH)
set notch_channel $::env(ADAPTER_NOTCH_CHANNEL)
set west_strip    $::env(ADAPTER_WEST_STRIP)
set sram_channel  $::env(ADAPTER_SRAM_CHANNEL)

# =============================================================================
# Partitions: one row along the south edge, clock channel between 1 and 2
# =============================================================================

set partitions [instances_of d2d_module]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

set index 0
foreach partition $partitions {
  set x [expr { $index * $partition_width + ($index >= 2 ? $clock_channel : 0) }]
  place_macro -macro_name [$partition getName] -location [list $x [expr { $core_bottom + $strip }]] -orientation R0 -exact
  $partition setPlacementStatus FIRM
  incr index
}
set arm_bottom [expr { $core_bottom + $strip + $partition_height }]
set notch_bottom [expr { $arm_bottom + $notch_channel }]

# The last M6 track inside each partition, 28 nm below its north edge, is
# closed. On it the router stacked vias from M7 down to the partition's M5
# pins side by side, and their M6 ends broke the end-of-line rules 1,076
# times. The pins are reached along M5 from the arm instead.
set m6 [$tech findLayer M6]
foreach partition $partitions {
  set box [$partition getBBox]
  odb::dbObstruction_create $block $m6 [$box xMin] [expr { [$box yMax] - [dbu 0.08] }] [$box xMax] [$box yMax]
}
if { abs($index * $partition_width + $clock_channel - $width) > 0.001 } {
  error "partition row of [expr { $index * $partition_width + $clock_channel }] um does not fill the die width $width um"
}

# =============================================================================
# Notch: outside the block, so no rows, cells or wires
# =============================================================================

# The wiring obstructions start at the foot on every layer, so the router
# keeps its own spacing to it
odb::dbBlockage_create $block [dbu $arm_width] [dbu $notch_bottom] [$die xMax] [$die yMax]
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" } continue
  odb::dbObstruction_create $block $layer [dbu $arm_width] [dbu $notch_bottom] [$die xMax] [$die yMax]
}

# The channel under the notch carries the nets of modules 2 and 3 into the
# arm. The first global route found it filled with receive-buffer logic whose
# own nets then overflowed into module 2's M6 band. A soft blockage keeps
# global placement out and still takes repair buffers and taps.
set channel_blockage [odb::dbBlockage_create $block [dbu $arm_width] [dbu $arm_bottom] [$die xMax] [dbu $notch_bottom]]
$channel_blockage setSoft

# Rows that reach into the notch end at the arm's east edge. The foot lies
# on a row boundary, whose rail the row below would draw over it, so the
# channel's top row ends there too.
set trimmed 0
set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= [dbu $notch_bottom] - $row_dbu || [$box xMax] <= [dbu $arm_width] } continue
  set site [$row getSite]
  set sites [expr { ([dbu $arm_width] - [$box xMin]) / [$site getWidth] }]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  incr trimmed
}

# =============================================================================
# SRAMs: two rows of four on the arm's west side, pins east
# =============================================================================

# An SRAM's pins lie on M4 along its west edge upright (R0) and along its
# east edge mirrored (MY), and the router reaches them along M4 only: turned
# by 90 degrees, their pitch leaves no room for a via. Every SRAM stands
# mirrored with a channel east of it, so the two SRAMs of a column share one
# channel, whose vertical tracks lead their nets south of the SRAMs and whose
# last one opens onto the datapath. Facing pairs would put four SRAMs on one
# channel, and their nets overflowed its tracks and the M6 above the SRAMs.
# The upper row ends at the core's top edge, and each row is rounded up to
# whole rows of cells.
set srams [instances_of fakeram_256x128]
set row_height  [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set sram_width  [um [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]
set sram_slot   [expr { ceil($sram_height / $row_height - 1e-6) * $row_height }]
set column_pitch [expr { $sram_width + $sram_channel }]
set column_bottom [expr { $height - 2 * $sram_slot }]

set index 0
foreach sram $srams {
  set x [expr { $west_strip + ($index % 4) * $column_pitch }]
  set y [expr { $column_bottom + ($index / 4) * $sram_slot }]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation MY -exact
  $sram setPlacementStatus FIRM
  incr index
}

# Each SRAM is moved by at most half a pitch, so that its clock pin, and
# with it every pin, lies on an M4 track; by half a pitch it goes down, so
# that the upper row stays inside the core
proc track_offset { layer value } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternY 0] origin count step
  set up [expr { ($step - ($value - $origin) % $step) % $step }]
  expr { $up >= $step / 2 ? $up - $step : $up }
}
set moves {}
foreach sram $srams {
  set box [[$sram findITerm clk] getBBox]
  set dy [track_offset M4 [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  lassign [$sram getLocation] x y
  $sram setPlacementStatus PLACED
  $sram setLocation $x [expr { $y + $dy }]
  $sram setPlacementStatus FIRM
  lappend moves [format %+.3f [um $dy]]
}
puts "Floorplan: SRAMs moved onto the M4 tracks by $moves um"

puts [format "Floorplan: die %.3f x %.3f um, core from y = %.3f to %.3f, arm %.3f um wide from y = %.3f, notch from y = %.3f, %d rows trimmed" \
  $width [um [$die yMax]] $core_bottom $height $arm_width $arm_bottom $notch_bottom $trimmed]
puts [format "Floorplan: SRAMs x %.3f to %.3f, y %.2f to %.2f, channels %.2f um" \
  $west_strip [expr { $west_strip + 4 * $column_pitch }] $column_bottom $height $sram_channel]

source [file join [file dirname [info script]] adapter_pins.tcl]
