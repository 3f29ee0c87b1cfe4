# -----------------------------------------------------------------------------
# adapter_floorplan_east.tcl: east layout's partitions, notch and SRAMs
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

set core          [$block getCoreArea]
set width         [um [$die xMax]]
set core_bottom   [um [$core yMin]]
set height        [um [$core yMax]]
set arm_width     $::env(ADAPTER_ARM_WIDTH)
set east_strip    $::env(ADAPTER_EAST_STRIP)
set clock_channel $::env(ADAPTER_CLOCK_CHANNEL)
set notch_bottom  $::env(ADAPTER_NOTCH_BOTTOM)
set notch_channel $::env(ADAPTER_NOTCH_CHANNEL)
set south_strip   $::env(ADAPTER_SOUTH_STRIP)
set sram_channel  $::env(ADAPTER_SRAM_CHANNEL)
set sram_west     $::env(ADAPTER_SRAM_WEST)
set notch_east    [expr { $arm_width - $notch_channel }]

# =============================================================================
# Partitions: a column along the east edge, clock channel between 1 and 2
# =============================================================================

set partitions [instances_of d2d_module]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

set column_x [expr { $width - $east_strip - $partition_width }]
if { abs($column_x - $arm_width) > 0.001 } {
  error "partition column at x = $column_x um, the arm ends at $arm_width um"
}
set index 0
foreach partition $partitions {
  set y [expr { $core_bottom + $index * $partition_height + ($index >= 2 ? $clock_channel : 0) }]
  place_macro -macro_name [$partition getName] -location [list $column_x $y] -orientation R0 -exact
  $partition setPlacementStatus FIRM
  incr index
}
set column_top [expr { $core_bottom + $index * $partition_height + $clock_channel }]
if { abs($column_top - $height) > 0.001 } {
  error "partition column of [expr { $column_top - $core_bottom }] um does not fill the core height [expr { $height - $core_bottom }] um"
}

# The nets that come south over the partitions on M7 turn west into the arm
# through the clock channel, beside the south corner of u_module2, and the
# router left 23 violations there with cells up to the corner
# (adapter-east-c1). A soft blockage keeps global placement out of the arm
# at the channel's west end; the taps stay, and repair may still buffer there.
set channel_bottom [expr { $core_bottom + 2 * $partition_height }]
set mouth_blockage [odb::dbBlockage_create $block [dbu [expr { $arm_width - 9.072 }]] [dbu [expr { $channel_bottom - 4.32 }]] \
  [dbu $arm_width] [dbu [expr { $channel_bottom + $clock_channel + 8.64 }]]]
$mouth_blockage setSoft

# =============================================================================
# Notch: northwest, outside the block, so no rows, cells or wires
# =============================================================================

odb::dbBlockage_create $block 0 [dbu $notch_bottom] [dbu $notch_east] [$die yMax]
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" } continue
  odb::dbObstruction_create $block $layer 0 [dbu $notch_bottom] [dbu $notch_east] [$die yMax]
}

# The channel beside the notch carries the nets of modules 2 and 3 south into
# the arm; a soft blockage keeps global placement out of it. It reaches 4.32
# um below the foot, where those nets fan out west into the arm: with cells
# up to the foot, the router left 70 violations at the channel's mouth
# (x 220 to 229 um, y 167 to 173 um) on the release 3.1 netlist.
set channel_blockage [odb::dbBlockage_create $block [dbu $notch_east] [dbu [expr { $notch_bottom - 4.32 }]] \
  [dbu $arm_width] [$die yMax]]
$channel_blockage setSoft

# Rows beside the notch start at its east edge. The foot lies on a row
# boundary, whose rail the row below would draw along it, so that row starts
# there too. So does the row below that: the grid's via stacks stop short
# of the notch's obstructions, so the VDD rail between the two rows joins
# no strap west of the notch's channel, and that row's cells read 24.2% of
# static drop at sign-off (release 3.0 run), fed only along the rail from
# the channel.
set trimmed 0
set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= [dbu $notch_bottom] - 2 * $row_dbu || [$box xMin] >= [dbu $notch_east] } continue
  set site [$row getSite]
  set sites [expr { ([$box xMax] - [dbu $notch_east]) / [$site getWidth] }]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [dbu $notch_east] $y $orient HORIZONTAL $sites [$site getWidth]
  incr trimmed
}

# =============================================================================
# SRAMs: one row of eight above the south strip, pins east
# =============================================================================

# Upright and mirrored, as in the south layout, so that each SRAM's M4 pins
# face a channel of its own east of it; the channels open north onto the
# datapath, which lies between the SRAMs and the protocol pins
set srams [instances_of fakeram_256x128]
set sram_width  [um [[[lindex $srams 0] getMaster] getWidth]]
set column_pitch [expr { $sram_width + $sram_channel }]
set sram_bottom [expr { $core_bottom + $south_strip }]

set index 0
foreach sram $srams {
  set x [expr { $sram_west + $index * $column_pitch }]
  place_macro -macro_name [$sram getName] -location [list $x $sram_bottom] -orientation MY -exact
  $sram setPlacementStatus FIRM
  incr index
}

# Each SRAM is moved by at most half a pitch, so that its clock pin, and
# with it every pin, lies on an M4 track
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

puts [format "Floorplan: die %.3f x %.3f um, core from y = %.3f to %.3f, partitions from x = %.3f, notch x 0 to %.3f from y = %.3f, %d rows trimmed" \
  $width [um [$die yMax]] $core_bottom $height $column_x $notch_east $notch_bottom $trimmed]
puts [format "Floorplan: SRAMs x %.3f to %.3f, y from %.3f, channels %.2f um" \
  $sram_west [expr { $sram_west + 8 * $column_pitch }] $sram_bottom $sram_channel]

source [file join [file dirname [info script]] adapter_pins_east.tcl]
