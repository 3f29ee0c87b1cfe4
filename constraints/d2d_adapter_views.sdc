# ------------------------------------------------------------------------------
# d2d_adapter_views.sdc: hand-off timing views of both modes
# ------------------------------------------------------------------------------

# The views are written from the functional constraints, read with
# abstract_views set so that no port has a driving cell, followed by this
# file. The chip then finds the arcs of both modes in one view.

# ==============================================================================
# Mode
# ==============================================================================

# Both modes in one view: the test inputs are left free, so the clock
# multiplexers pass either clock and the scan flops take either input
unset_case_analysis [get_ports {scan_mode scan_en scan_clk}]

# ==============================================================================
# Clocks
# ==============================================================================

# Scan clock from the test controller
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold    8 [get_clocks scan_clk]

# scan_clk reaches the flit and management trees through the multiplexers on
# which clk_flit and clk_mgmt are defined, so it is carried past those pins by
# clocks of its own
create_generated_clock -name scan_flit -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 -add [get_pins u_clocks/u_flit_mux/u_mux/Y]
create_generated_clock -name scan_mgmt -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 -add [get_pins u_clocks/u_mgmt_mux/u_mux/Y]

# The functional clocks and the scan clocks share the multiplexers and are
# never on the chip together
set_clock_groups -physically_exclusive -group {clk_link clk_flit clk_mgmt} -group {scan_clk scan_flit scan_mgmt}
