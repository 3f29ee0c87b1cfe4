# -----------------------------------------------------------------------------
# adapter_provisional_views.tcl: partition abstract and slow view from placement
# -----------------------------------------------------------------------------

# Stands in for the partition's routed views until they exist. The LEF closes
# every layer that the partition routes, except its M6 band, which stays open
# to the top between the supply straps. The Liberty view has ideal clocks.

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

# Pins
set pin_depth 0.0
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
        set pin_depth [expr { max($pin_depth, [ord::dbu_to_microns [$box dy]]) }]
      }
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# Obstructions: the routed layers whole, with room left at the north and south
# edges for the signal pins on M3 and M5, and M6 below the band
set edge [expr { $pin_depth + 0.2 }]
puts $lef "  OBS"
foreach layer { M1 M2 M4 } {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
}
foreach layer { M3 M5 } {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 %.3f %.3f %.3f ;" $layer $edge $width [expr { $height - $edge }]]
}
puts $lef [format "    LAYER M6 ;\n      RECT 0.000 0.000 %.3f %.3f ;" $width $band_bottom]
puts $lef "  END"
puts $lef "END d2d_module\n\nEND LIBRARY"
close $lef

puts [format "Provisional views: %.3f x %.3f um, %d pins, M6 open above y = %.2f um" \
  $width $height [llength [$block getBTerms]] $band_bottom]
