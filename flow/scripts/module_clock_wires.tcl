# -----------------------------------------------------------------------------
# module_clock_wires.tcl: clock wires and wire estimates
# -----------------------------------------------------------------------------

# Clock nets are routed on M4 and M5, off the M6 band, and the tree is sized
# for those layers. The layers are named here because the flow drops the
# layer settings before these steps.
set_routing_layers -clock M4-M5
set_wire_rc -clock -layer M5

# Estimates follow the extraction rules. On the platform's wire values alone
# the half-rate tree came out 45 ps early against the link tree once the
# layout was extracted, although both had been matched after the tree.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
