# ------------------------------------------------------------------------------
# d2d_module_views.sdc: timing views of both modes for the top
# ------------------------------------------------------------------------------

# The views are written from the functional constraints, read with
# abstract_views set so that no port has a driving cell, followed by this
# file. The top then finds the arcs of both its modes in one view.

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

# scan_clk reaches the half-rate registers through the multiplexer on which
# mod_half is defined, so it is carried past that pin by a clock of its own
create_generated_clock -name scan_half -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 -add [get_pins u_half_mux/u_mux/Y]

# The functional clocks and the scan clocks share the multiplexers and are
# never on the chip together
set_clock_groups -physically_exclusive -group {clk_link mod_half} -group {scan_clk scan_half}
