# ------------------------------------------------------------------------------
# d2d_module_flow.sdc: layout flow additions to functional mode
# ------------------------------------------------------------------------------

# The layout flow reads the functional constraints followed by this file.
# Sign-off keeps its own file for each mode.

# ==============================================================================
# Mode
# ==============================================================================

# scan_en is left free in the layout, so the shift paths into every SI pin are
# timed under the functional clocks and get hold repair. The trees behind the
# clock multiplexers are the same in both modes, and the lockup latches cover
# the change between the two trees.
unset_case_analysis [get_ports scan_en]
