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

set width         [um [$die xMax]]
set height        [um [$die yMax]]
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
  place_macro -macro_name [$partition getName] -location [list $x $strip] -orientation R0 -exact
  $partition setPlacementStatus FIRM
  incr index
}
set arm_bottom [expr { $strip + $partition_height }]
set notch_bottom [expr { $arm_bottom + $notch_channel }]
if { abs($index * $partition_width + $clock_channel - $width) > 0.001 } {
  error "partition row of [expr { $index * $partition_width + $clock_channel }] um does not fill the die width $width um"
}

# =============================================================================
# Notch: outside the block, so no rows, cells or wires
# =============================================================================

# The wiring obstructions start 0.1 um above the notch, so the supply rail on
# the edge of the channel's top row stays whole.
odb::dbBlockage_create $block [dbu $arm_width] [dbu $notch_bottom] [$die xMax] [$die yMax]
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" } continue
  odb::dbObstruction_create $block $layer [dbu $arm_width] [dbu [expr { $notch_bottom + 0.1 }]] [$die xMax] [$die yMax]
}

# The channel under the notch carries the nets of modules 2 and 3 into the
# arm. The first global route found it filled with receive-buffer logic whose
# own nets then overflowed into module 2's M6 band. A soft blockage keeps
# global placement out and still takes repair buffers and taps.
set channel_blockage [odb::dbBlockage_create $block [dbu $arm_width] [dbu $arm_bottom] [$die xMax] [dbu $notch_bottom]]
$channel_blockage setSoft

# Rows that reach into the notch end at the arm's east edge
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < [dbu $notch_bottom] || [$box xMax] <= [dbu $arm_width] } continue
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
# SRAMs: one column of four facing pairs on the arm's west side
# =============================================================================

# Turned R90 an SRAM has its pins on the south edge, turned MYR90 on the north
# edge at the same x, so the lower SRAM of a pair faces north and the upper
# one south across the pair's channel. Back edges abut. Each place is rounded
# up to whole rows.
set srams [instances_of fakeram_256x128]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set sram_height [um [[[lindex $srams 0] getMaster] getWidth]]
set sram_slot [expr { ceil($sram_height / $row_height - 1e-6) * $row_height }]
set pair_height [expr { 2 * $sram_slot + $sram_channel }]
set pairs [expr { [llength $srams] / 2 }]
set column_bottom [expr { $height - $pairs * $pair_height }]

for { set pair 0 } { $pair < $pairs } { incr pair } {
  set lower [lindex $srams [expr { 2 * $pair }]]
  set upper [lindex $srams [expr { 2 * $pair + 1 }]]
  set y [expr { $column_bottom + $pair * $pair_height }]
  place_macro -macro_name [$lower getName] -location [list $west_strip $y] -orientation MYR90 -exact
  place_macro -macro_name [$upper getName] -location [list $west_strip [expr { $y + $sram_slot + $sram_channel }]] -orientation R90 -exact
  $lower setPlacementStatus FIRM
  $upper setPlacementStatus FIRM
}

puts [format "Floorplan: die %.3f x %.3f um, arm %.3f um wide from y = %.2f, notch from y = %.2f, %d rows trimmed" \
  $width $height $arm_width $arm_bottom $notch_bottom $trimmed]
puts [format "Floorplan: SRAM column x %.3f to %.3f, y %.2f to %.2f, channels %.2f um" \
  $west_strip [expr { $west_strip + [um [[[lindex $srams 0] getMaster] getHeight]] }] $column_bottom $height $sram_channel]

source [file join [file dirname [info script]] adapter_pins.tcl]
