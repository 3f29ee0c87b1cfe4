# -----------------------------------------------------------------------------
# module_clock_wires.tcl: clock wires on M4 and M5
# -----------------------------------------------------------------------------

# Clock nets are routed on M4 and M5, off the M6 band, and the tree is sized
# for those layers. The platform's clock estimate of about 51 ohm/um is close
# to M2, while M5 has about 20. The layers are named here because the flow
# drops the layer settings before these steps.
set_routing_layers -clock M4-M5
set_wire_rc -clock -layer M5
