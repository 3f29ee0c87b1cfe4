# ------------------------------------------------------------------------------
# d2d_module_shift.sdc: module partition, scan shift mode
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

# Scan clock from the test controller
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold    8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==============================================================================
# Mode
# ==============================================================================

# Shift mode: both clock multiplexers pass scan_clk to every register
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: scan flops load their scan inputs
set_case_analysis 1 [get_ports scan_en]

# The link clock reaches no register in shift mode, because the multiplexers pass
# scan_clk, so it is held low here instead of being timed as data
set_case_analysis 0 [get_ports clk_link]

# The clock gate ignores ENA while its test input (scan_mode) is high. ENA is held
# at the gate so that its check, clocked by the held link clock, is not reported
# as unconstrained.
set_case_analysis 1 [get_pins u_link_gate/u_icg/ENA]

# ==============================================================================
# Drivers and loads
# ==============================================================================

# Timing views for the top are written with abstract_views set, because the view
# writer would add the clock port's driver to every arc
if {![info exists ::abstract_views] || !$::abstract_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_load  5 [get_ports {phy_tx_data[*] phy_tx_valid}]
set_load 10 [get_ports {half_rx_data[*] half_rx_valid cfg_ack cfg_rdata[*] ctl_dsk_seen ctl_dsk_err scan_out[*]}]

# ==============================================================================
# Port budgets, half the scan clock period at every port
# ==============================================================================

source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

set shift_inputs [get_ports {
  rst_link_n rst_cfg_n phy_rx_data[*] phy_rx_valid half_tx_data[*] half_tx_valid half_tx_mode
  cfg_req cfg_write cfg_addr[*] cfg_wdata[*] ctl_clk_en ctl_div_sync ctl_phase ctl_dsk_arm ctl_dsk_go scan_in[*]
}]
set shift_outputs [get_ports {
  phy_tx_data[*] phy_tx_valid half_rx_data[*] half_rx_valid cfg_ack cfg_rdata[*] ctl_dsk_seen ctl_dsk_err scan_out[*]
}]

set_input_delay  {*}$scan_clock -max 5000 $shift_inputs
set_input_delay  {*}$scan_clock -min    0 $shift_inputs
set_output_delay {*}$scan_clock -max 5000 $shift_outputs
set_output_delay {*}$scan_clock -min    0 $shift_outputs
