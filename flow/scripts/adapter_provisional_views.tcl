# -----------------------------------------------------------------------------
# adapter_provisional_views.tcl: partition abstract and slow view from placement
# -----------------------------------------------------------------------------

# Stands in for the partition's routed views until they exist. The LEF closes
# every layer that the partition routes, but for room at the pins and its M6
# band, if it has one, which stays open to the top between the supply
# straps. The Liberty view has ideal clocks.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*] {
  read_liberty $file
}
read_db $::env(PARTITION_DB)

# =============================================================================
# Slow timing view
# =============================================================================

set ::abstract_views 1
read_sdc $::env(PARTITION_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name d2d_module_slow -cell_name d2d_module $::env(VIEW_DIR)/d2d_module_slow.lib

# =============================================================================
# Abstract
# =============================================================================

set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set band_bottom [expr { $height - $::env(M6_BAND_HEIGHT) }]

proc rect { box } {
  format "RECT %.3f %.3f %.3f %.3f ;" \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

set lef [open $::env(VIEW_DIR)/d2d_module.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO d2d_module"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN d2d_module 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" $width $height]
puts $lef "  SYMMETRY X Y ;"

# Pins, and the layers that have them on the north and south edges or on
# the west and east edges
set pin_depth 0.0
set edge_layers { north_south {} west_east {} }
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [dict get { INPUT INPUT OUTPUT OUTPUT INOUT INOUT } [$bterm getIoType]]
  set use [dict get { SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND } [$bterm getSigType]]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef "        [rect $box]"
      if { $use eq "SIGNAL" || $use eq "CLOCK" } {
        set layer [[$box getTechLayer] getName]
        if { [$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax] } {
          set sides west_east
          set depth [$box dx]
        } else {
          set sides north_south
          set depth [$box dy]
        }
        if { $layer ni [dict get $edge_layers $sides] } {
          dict lappend edge_layers $sides $layer
        }
        set pin_depth [expr { max($pin_depth, [ord::dbu_to_microns $depth]) }]
      }
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# Obstructions: the routed layers whole, with room left at the edges that
# hold signal pins on the layer, and M6 below the band
set band [expr { $::env(M6_BAND_HEIGHT) > 0 }]
set routed { M1 M2 M3 M4 M5 }
if { !$band } {
  lappend routed M6
}
set north_south [lsort [dict get $edge_layers north_south]]
set west_east   [lsort [dict get $edge_layers west_east]]
set edge [expr { $pin_depth + 0.2 }]
puts $lef "  OBS"
foreach layer $routed {
  if { $layer in $north_south || $layer in $west_east } continue
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
}
foreach layer $routed {
  if { $layer ni $north_south } continue
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 %.3f %.3f %.3f ;" $layer $edge $width [expr { $height - $edge }]]
}
foreach layer $routed {
  if { $layer ni $west_east } continue
  puts $lef [format "    LAYER %s ;\n      RECT %.3f 0.000 %.3f %.3f ;" $layer $edge [expr { $width - $edge }] $height]
}
if { $band } {
  puts $lef [format "    LAYER M6 ;\n      RECT 0.000 0.000 %.3f %.3f ;" $width $band_bottom]
}
puts $lef "  END"
puts $lef "END d2d_module\n\nEND LIBRARY"
close $lef

puts [format "Provisional views: %.3f x %.3f um, %d pins, %s" $width $height [llength [$block getBTerms]] \
  [expr { $band ? [format "M6 open above y = %.2f um" $band_bottom] : "no M6 band" }]]
