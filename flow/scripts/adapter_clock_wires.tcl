# -----------------------------------------------------------------------------
# adapter_clock_wires.tcl: top clock wires and wire estimates
# -----------------------------------------------------------------------------

# Clock nets are routed on M4 to M6 and estimated on M5. The trees stay in
# the arm, off the partitions' bands, but over the SRAMs M4 is closed, and
# with M4 and M5 alone the clock wires to the SRAM channels went round them:
# one leaf buffer saw a slew of 349 ps against 320. The flow drops the layer
# settings before these steps, so they are named here.
set_routing_layers -clock M4-M6
set_wire_rc -clock -layer M5

# Estimates follow the extraction rules, as in the partition
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
