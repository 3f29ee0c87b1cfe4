# ------------------------------------------------------------------------------
# d2d_adapter_shift.sdc: adapter top level, scan shift mode
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

# Scan clock from the test controller, also taken to the four partitions
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold    8 [get_clocks scan_clk]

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

# Shift mode: every clock multiplexer passes scan_clk, the SRAMs included
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: scan flops load their scan inputs
set_case_analysis 1 [get_ports scan_en]

# The link clock reaches no register in shift mode, because the multiplexers pass
# scan_clk, so it is held low here instead of being timed as data
set_case_analysis 0 [get_ports clk_link]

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

# Each reset enters a two-stage synchronizer in u_clocks, in this mode as in
# function, so it is bounded alone, to one link period, and not
# timed against a clock. Its first stage has no hold requirement against an
# asynchronous input.
set async_resets [get_ports {rst_n rst_link_n rst_mgmt_n}]
set_max_delay 888 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# ==============================================================================
# Port budgets, half the scan clock period at every port
# ==============================================================================

source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

set shift_inputs [get_ports {
  phy*_rx_data[*] phy*_rx_valid fdi_tx_data[*] fdi_tx_valid fdi_rx_ready
  reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[*]
}]
set shift_outputs [get_ports {
  phy*_tx_data[*] phy*_tx_valid fdi_tx_ready fdi_rx_data[*] fdi_rx_valid fdi_phase reg_ack reg_rdata[*] reg_phase scan_out[*]
}]

set_input_delay  {*}$scan_clock -max 5000 $shift_inputs
set_input_delay  {*}$scan_clock -min    0 $shift_inputs
set_output_delay {*}$scan_clock -max 5000 $shift_outputs
set_output_delay {*}$scan_clock -min    0 $shift_outputs
