# ------------------------------------------------------------------------------
# d2d_adapter_func.sdc: adapter top level, functional mode
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

# Link clock, also taken straight to the four partitions
create_clock -name clk_link -period 888.89 [get_ports clk_link]
set_clock_uncertainty -setup 27 [get_clocks clk_link]
set_clock_uncertainty -hold   8 [get_clocks clk_link]

# Flit clock, defined on the multiplexer behind flit_q because a clock on the
# flop's own output stops the clock tree builder. flit_q toggles on every link
# clock edge, so it rises on link edges 1, 3 and 5.
create_generated_clock -name clk_flit -source [get_ports clk_link] -master_clock clk_link -edges {1 3 5} [get_pins u_clocks/u_flit_mux/u_mux/Y]
set_clock_uncertainty -setup 53 [get_clocks clk_flit]
set_clock_uncertainty -hold   8 [get_clocks clk_flit]

# Management clock, defined on the multiplexer behind mgmt_q. From reset mgmt_q
# rises with flit_q on the first link edge and falls on the third, so in link
# clock edges (rising edges are odd) it rises on 1 and 9 and falls on 5.
create_generated_clock -name clk_mgmt -source [get_ports clk_link] -master_clock clk_link -edges {1 5 9} [get_pins u_clocks/u_mgmt_mux/u_mux/Y]
set_clock_uncertainty -setup 107 [get_clocks clk_mgmt]
set_clock_uncertainty -hold    8 [get_clocks clk_mgmt]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The retry SRAMs have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ==============================================================================
# Mode
# ==============================================================================

# Functional mode: the clock multiplexers pass the link clock and its divided
# clocks, and scan_clk reaches no register
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: scan flops load their functional inputs
set_case_analysis 0 [get_ports scan_en]

# The test controller runs scan_clk in shift mode only
set_case_analysis 0 [get_ports scan_clk]

# ==============================================================================
# Drivers and loads
# ==============================================================================

# Hand-off timing views are written with abstract_views set, because the view
# writer would add the clock port's driver to every arc
if {![info exists ::abstract_views] || !$::abstract_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_load  5 [get_ports {phy*_tx_data[*] phy*_tx_valid}]
set_load 10 [get_ports {fdi_tx_ready fdi_rx_data[*] fdi_rx_valid fdi_phase reg_ack reg_rdata[*] reg_phase scan_out[*]}]

# ==============================================================================
# Asynchronous resets
# ==============================================================================

set async_resets [get_ports {rst_n rst_link_n rst_mgmt_n}]

# Each reset is sampled by a two-stage synchronizer on clk_link in u_clocks, so
# only the wire to its first stage is bounded, to one link period, and it is
# not timed against a clock
set_max_delay 888 -ignore_clock_latency -from $async_resets

# A synchronizer's first stage has no hold requirement against an asynchronous input
set_false_path -hold -from $async_resets

# ==============================================================================
# Port budgets, from the mean clock arrival at the port registers
# ==============================================================================

source /opt/signoff/sdc.tcl
set link_clock [at_mean_arrival clk_link]
set flit_clock [at_mean_arrival clk_flit]
set mgmt_clock [at_mean_arrival clk_mgmt]

# ------------------------------------------------------------------------------
# PHY modules on clk_link
# ------------------------------------------------------------------------------

set phy_inputs  [get_ports {phy*_rx_data[*] phy*_rx_valid}]
set phy_outputs [get_ports {phy*_tx_data[*] phy*_tx_valid}]

set_input_delay  {*}$link_clock -max 355 $phy_inputs
set_input_delay  {*}$link_clock -min   0 $phy_inputs
set_output_delay {*}$link_clock -max 355 $phy_outputs
set_output_delay {*}$link_clock -min   0 $phy_outputs

# ------------------------------------------------------------------------------
# Protocol side on clk_flit
# ------------------------------------------------------------------------------

set fdi_inputs  [get_ports {fdi_tx_data[*] fdi_tx_valid fdi_rx_ready}]
set fdi_outputs [get_ports {fdi_tx_ready fdi_rx_data[*] fdi_rx_valid fdi_phase}]

set_input_delay  {*}$flit_clock -max 800 $fdi_inputs
set_input_delay  {*}$flit_clock -min   0 $fdi_inputs
set_output_delay {*}$flit_clock -max 800 $fdi_outputs
set_output_delay {*}$flit_clock -min   0 $fdi_outputs

# ------------------------------------------------------------------------------
# Register port on clk_mgmt
# ------------------------------------------------------------------------------

set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_phase}]

set_input_delay  {*}$mgmt_clock -max 1960 $reg_inputs
set_input_delay  {*}$mgmt_clock -min    0 $reg_inputs
set_output_delay {*}$mgmt_clock -max 1960 $reg_outputs
set_output_delay {*}$mgmt_clock -min    0 $reg_outputs

# ------------------------------------------------------------------------------
# Scan chains, idle in this mode, on clk_link
# ------------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$link_clock -max 444 $scan_inputs
set_input_delay  {*}$link_clock -min   0 $scan_inputs
set_output_delay {*}$link_clock -max 444 $scan_outputs
set_output_delay {*}$link_clock -min   0 $scan_outputs

# The timing views serve both modes and keep the setup arcs of these ports,
# so the exception below is left out when they are written
if {![info exists ::abstract_views] || !$::abstract_views} {
  # No setup check from scan_in or to scan_out in this mode. With scan_en held
  # at 0 every scan flop loads its functional input, so no register takes
  # what scan_in carries (equivalence with the RTL is proved under scan_en = 0,
  # scan_out left out), and the test controller reads scan_out in shift mode
  # only.
  # Hold stays timed, because the layout flow frees scan_en under these
  # constraints and repairs the hold of the shift paths here.
  set_false_path -setup -from $scan_inputs
  set_false_path -setup -to   $scan_outputs
}
