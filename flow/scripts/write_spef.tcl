# -----------------------------------------------------------------------------
# write_spef.tcl: extracted parasitics of a routed layout
# -----------------------------------------------------------------------------

read_db $::env(LAYOUT_DB)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
