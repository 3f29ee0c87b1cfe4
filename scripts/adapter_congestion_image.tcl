# -----------------------------------------------------------------------------
# adapter_congestion_image.tcl: pictures of the globally routed top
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

# The picture's own router takes the same layers and adjustment, because the
# congestion map needs a route in this session. Unbuilt clock nets of some
# 13,000 pins are left out, since they slow it most.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_iterations 20 -skip_large_fanout_nets 1000

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution 0.15 $::env(IMAGE)
