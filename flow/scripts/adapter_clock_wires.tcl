# -----------------------------------------------------------------------------
# adapter_clock_wires.tcl: top clock wires and wire estimates
# -----------------------------------------------------------------------------

# Clock nets are routed on M4 and M5, so they keep off the M6 that carries the
# partitions' buses over the bands. The flow drops the layer settings before
# these steps, so they are named here.
set_routing_layers -clock M4-M5
set_wire_rc -clock -layer M5

# Estimates follow the extraction rules, as in the partition
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
