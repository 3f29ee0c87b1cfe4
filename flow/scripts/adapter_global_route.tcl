# -----------------------------------------------------------------------------
# adapter_global_route.tcl: top global route and track use by region
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*] {
  read_liberty $file
}
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(CONSTRAINTS_SDC)
source $platform/setRC.tcl

# Settings of the flow, read from its configuration
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if { [regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# =============================================================================
# Global route, as the flow sets it up
# =============================================================================

set layers "[dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER]"
set_global_routing_layer_adjustment $layers 0.25
set_routing_layers -signal $layers -clock "[dict get $settings MIN_CLK_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER]"
global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/congestion.rpt \
  -guide_file $report_dir/route.guide
write_db $report_dir/routed_global.odb
write_def $report_dir/routed_global.def

estimate_parasitics -global_routing
with_output_to_variable text { report_worst_slack -max -digits 1 }
puts "Global route timing: [string trim $text]"
with_output_to_variable text { report_tns -digits 1 }
puts "Global route timing: [string trim $text]"

# =============================================================================
# Track use by region and layer, from the guides
# =============================================================================

# Demand is the length of guide along each layer's direction, so a via's
# landing counts one gcell of wire: the figures are upper bounds. Capacity is
# the region's tracks, less those under supply straps and obstructions.
proc um { dbu } { ord::dbu_to_microns $dbu }

set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "d2d_module" } continue
  $inst getName
}]]
set band $::env(M6_BAND_HEIGHT)
set arm_width [dict get $settings ADAPTER_ARM_WIDTH]
set regions {}
set srams [lmap inst [$block getInsts] { if { [[$inst getMaster] getName] ne "fakeram_256x128" } continue; $inst getBBox }]
dict set regions "SRAM column" [list \
  [tcl::mathfunc::min {*}[lmap box $srams { um [$box xMin] }]] [tcl::mathfunc::min {*}[lmap box $srams { um [$box yMin] }]] \
  [tcl::mathfunc::max {*}[lmap box $srams { um [$box xMax] }]] [tcl::mathfunc::max {*}[lmap box $srams { um [$box yMax] }]]]
set partition_top [um [[[$block findInst [lindex $partitions 0]] getBBox] yMax]]
set notch_bottom [expr { $partition_top + [dict get $settings ADAPTER_NOTCH_CHANNEL] }]
dict set regions "channel under the notch" [list $arm_width $partition_top [um [[$block getDieArea] xMax]] $notch_bottom]
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  dict set regions "$name M6 band" [list [um [$box xMin]] [expr { [um [$box yMax]] - $band }] [um [$box xMax]] [um [$box yMax]]]
}

# Overlap of a box with a region along x and y
proc overlap { box region } {
  lassign $box x1 y1 x2 y2
  lassign $region rx1 ry1 rx2 ry2
  list [expr { max(0.0, min($x2, $rx2) - max($x1, $rx1)) }] [expr { max(0.0, min($y2, $ry2) - max($y1, $ry1)) }]
}

set routing_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" } continue
  set level [$layer getRoutingLevel]
  if { $level < [[$tech findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel] ||
       $level > [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel] } continue
  dict set routing_layers [$layer getName] [list [expr { [$layer getDirection] eq "HORIZONTAL" }] [um [$layer getPitch]]]
}

# Demand from the guides
set demand {}
set guide [open $report_dir/route.guide]
while { [gets $guide line] >= 0 } {
  if { [llength $line] != 5 } continue
  lassign $line x1 y1 x2 y2 layer
  if { ![dict exists $routing_layers $layer] } continue
  set box [list [um $x1] [um $y1] [um $x2] [um $y2]]
  lassign [dict get $routing_layers $layer] horizontal
  dict for { region extent } $regions {
    lassign [overlap $box $extent] dx dy
    if { $dx <= 0 || $dy <= 0 } continue
    dict set demand $region $layer [expr { [expr { [dict exists $demand $region $layer] ? [dict get $demand $region $layer] : 0.0 }] + ($horizontal ? $dx : $dy) }]
  }
}
close $guide

# Capacity less straps and obstructions, which close the tracks they cover
set blocked {}
set shapes {}
foreach net_name { VDD VSS } {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } continue
      lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}
# Macro obstructions close their layers: an SRAM's whole outline on M1 to
# M4, and a partition's shapes as its abstract gives them, at R0. The
# partitions' M6 supply pins cross their bands.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } continue
  lassign [$inst getLocation] origin_x origin_y
  set outline [$inst getBBox]
  foreach box [$master getObstructions] {
    if { [$inst getOrient] eq "R0" } {
      lappend shapes [list [[$box getTechLayer] getName] \
        [um [expr { $origin_x + [$box xMin] }]] [um [expr { $origin_y + [$box yMin] }]] \
        [um [expr { $origin_x + [$box xMax] }]] [um [expr { $origin_y + [$box yMax] }]]]
    } else {
      lappend shapes [list [[$box getTechLayer] getName] \
        [um [$outline xMin]] [um [$outline yMin]] [um [$outline xMax]] [um [$outline yMax]]]
    }
  }
}
foreach name $partitions {
  set inst [$block findInst $name]
  lassign [$inst getLocation] origin_x origin_y
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni { POWER GROUND } } continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] \
          [um [expr { $origin_x + [$box xMin] }]] [um [expr { $origin_y + [$box yMin] }]] \
          [um [expr { $origin_x + [$box xMax] }]] [um [expr { $origin_y + [$box yMax] }]]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach shape $shapes {
  set layer [lindex $shape 0]
  if { ![dict exists $routing_layers $layer] } continue
  lassign [dict get $routing_layers $layer] horizontal pitch
  dict for { region extent } $regions {
    lassign [overlap [lrange $shape 1 4] $extent] dx dy
    if { $dx <= 0 || $dy <= 0 } continue
    set closed [expr { $horizontal ? $dx * ceil($dy / $pitch) : $dy * ceil($dx / $pitch) }]
    dict set blocked $region $layer [expr { [expr { [dict exists $blocked $region $layer] ? [dict get $blocked $region $layer] : 0.0 }] + $closed }]
  }
}

set out [open $report_dir/track_use.rpt w]
puts $out [format "%-26s %-5s %10s %10s %10s %7s" region layer "tracks um" "closed um" "guides um" "use"]
dict for { region extent } $regions {
  if { [string match "* M6 band" $region] } continue
  lassign $extent x1 y1 x2 y2
  dict for { layer info } $routing_layers {
    lassign $info horizontal pitch
    set capacity [expr { $horizontal ? ($x2 - $x1) * floor(($y2 - $y1) / $pitch) : ($y2 - $y1) * floor(($x2 - $x1) / $pitch) }]
    set closed [expr { [dict exists $blocked $region $layer] ? min([dict get $blocked $region $layer], $capacity) : 0.0 }]
    set used [expr { [dict exists $demand $region $layer] ? [dict get $demand $region $layer] : 0.0 }]
    set open [expr { $capacity - $closed }]
    puts $out [format "%-26s %-5s %10.0f %10.0f %10.0f %6.1f%%" $region $layer $capacity $closed $used \
      [expr { $open > 0 ? 100.0 * $used / $open : 0.0 }]]
  }
}

# =============================================================================
# M6 bands: nets that cross each cut across a band, against its open tracks
# =============================================================================

# Each net whose guide spans a cut takes a track there, so this figure is
# exact at gcell resolution. Cuts stand every 2 um across each band.
set m6_pitch [lindex [dict get $routing_layers M6] 1]
set band_guides {}
set guide [open $report_dir/route.guide]
set net ""
while { [gets $guide line] >= 0 } {
  if { [llength $line] == 1 && $line ni { ( ) } } {
    set net $line
  }
  if { [llength $line] != 5 || [lindex $line 4] ne "M6" } continue
  lappend band_guides [list {*}[lmap value [lrange $line 0 3] { um $value }] $net]
}
close $guide
set m6_shapes [lmap shape $shapes { if { [lindex $shape 0] ne "M6" } continue; lrange $shape 1 4 }]

puts $out ""
puts $out [format "%-26s %8s %8s %8s %8s" "M6 band" "tracks" "open" "worst" "use"]
foreach name $partitions {
  lassign [dict get $regions "$name M6 band"] x1 y1 x2 y2
  set tracks [expr { int(floor(($y2 - $y1) / $m6_pitch)) }]
  set worst_use 0.0
  set worst_cut ""
  for { set cut [expr { $x1 + 1.0 }] } { $cut < $x2 - 1.0 } { set cut [expr { $cut + 2.0 }] } {
    set nets {}
    foreach box $band_guides {
      lassign $box gx1 gy1 gx2 gy2 net
      if { $gx1 < $cut && $gx2 > $cut && $gy2 > $y1 && $gy1 < $y2 } { dict set nets $net 1 }
    }
    set crossing [dict size $nets]
    # Straps show both as pins and as obstructions, so their spans are merged
    set spans {}
    foreach box $m6_shapes {
      lassign $box sx1 sy1 sx2 sy2
      if { $sx1 < $cut && $sx2 > $cut && $sy2 > $y1 && $sy1 < $y2 } {
        lappend spans [list [expr { max($sy1, $y1) }] [expr { min($sy2, $y2) }]]
      }
    }
    set closed 0
    set top -1e9
    foreach span [lsort -real -index 0 $spans] {
      lassign $span bottom span_top
      if { $span_top <= $top } continue
      set bottom [expr { max($bottom, $top) }]
      incr closed [expr { int(ceil(($span_top - $bottom) / $m6_pitch)) + ($bottom > $top ? 1 : 0) }]
      set top $span_top
    }
    set open [expr { $tracks - $closed }]
    set use [expr { $open > 0 ? double($crossing) / $open : 1.0 }]
    if { $use > $worst_use } {
      set worst_use $use
      set worst_cut [list $cut $crossing $open]
    }
  }
  lassign $worst_cut cut crossing open
  puts $out [format "%-26s %8d %8d %8d %7.1f%%  at x = %.1f um" $name $tracks $open $crossing [expr { 100 * $worst_use }] $cut]
}
close $out
puts "Track use written to $report_dir/track_use.rpt"
