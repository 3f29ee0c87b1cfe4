# -----------------------------------------------------------------------------
# save_image.tcl: picture of a placed or routed DEF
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

set resolution [expr { [info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.05 }]
save_image -resolution $resolution $::env(IMAGE)
