# -----------------------------------------------------------------------------
# adapter_congestion_image.tcl: congestion map of the placed top
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { R L SL } {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set_routing_layers -signal M2-M7 -clock M4-M7

# The picture tool can't take the router's guides into its routing map, and
# its own global route of the top ran for over 20 minutes, so the map is its
# placement estimate (RUDY). The router's overflow stands in its own report.
# Heat maps are drawn only inside the picture tool's window.
proc draw_congestion {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -resolution 0.3 $::env(IMAGE)
}
gui::show draw_congestion false
