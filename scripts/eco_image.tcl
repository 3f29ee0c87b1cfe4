# -----------------------------------------------------------------------------
# eco_image.tcl: picture of a routed DEF with an ECO's nets drawn
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { R L SL } {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim [expr { [info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : "" }]]] {
  if { $lef ne "" } { read_lef $lef }
}
read_def $::env(LAYOUT_DEF)

# Nets of the ECO, from the list of its routed nets, in the first highlight
# colour
set file [open $::env(ECO_NETS)]
set count 0
foreach name [split [string trim [read $file]] \n] {
  if { $name eq "" } continue
  select -type Net -name $name -highlight 0
  incr count
}
close $file
puts "ECO image: $count nets drawn"

# Wires of every other net are left out, so that the ECO's stand out over
# the cells
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true

set resolution [expr { [info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.05 }]
if { [info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne "" } {
  save_image -resolution $resolution -area $::env(IMAGE_AREA) $::env(IMAGE)
} else {
  save_image -resolution $resolution $::env(IMAGE)
}
