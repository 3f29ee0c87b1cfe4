# ------------------------------------------------------------------------------
# d2d_adapter_flow.sdc: layout flow additions to functional mode
# ------------------------------------------------------------------------------

# The layout flow reads the functional constraints followed by this file from
# the clock tree on. Sign-off keeps its own file for each mode.

# ==============================================================================
# Mode
# ==============================================================================

# scan_en is left free after the tree, so the shift paths into every SI pin
# are timed under the functional clocks and get hold repair. The divider flops
# are clocked at the root of the link tree, ahead of the flops that follow
# them in their chains, and only this repair sees those links.
unset_case_analysis [get_ports scan_en]
