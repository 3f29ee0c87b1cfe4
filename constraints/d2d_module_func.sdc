# ------------------------------------------------------------------------------
# d2d_module_func.sdc: module partition, functional mode
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

# Link clock
create_clock -name clk_link -period 888.89 [get_ports clk_link]
set_clock_uncertainty -setup 27 [get_clocks clk_link]
set_clock_uncertainty -hold   8 [get_clocks clk_link]

# Half-rate clock, defined on the multiplexer behind the divider flop because a
# clock on the flop's own output stops the clock tree builder
create_generated_clock -name mod_half -source [get_ports clk_link] -master_clock clk_link -divide_by 2 [get_pins u_half_mux/u_mux/Y]
set_clock_uncertainty -setup 53 [get_clocks mod_half]
set_clock_uncertainty -hold   8 [get_clocks mod_half]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==============================================================================
# Mode
# ==============================================================================

# Functional mode: the clock multiplexers pass the link clock and its divided
# clock, and scan_clk reaches no register
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: scan flops load their functional inputs
set_case_analysis 0 [get_ports scan_en]

# The test controller runs scan_clk in shift mode only
set_case_analysis 0 [get_ports scan_clk]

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
# Port budgets, from the mean clock arrival at the port registers
# ==============================================================================

source /opt/signoff/sdc.tcl
set link_clock [at_mean_arrival clk_link]
set half_clock [at_mean_arrival mod_half]

# ------------------------------------------------------------------------------
# PHY side on clk_link
# ------------------------------------------------------------------------------

set phy_inputs  [get_ports {phy_rx_data[*] phy_rx_valid}]
set phy_outputs [get_ports {phy_tx_data[*] phy_tx_valid}]

# The PHY's 355 ps, the top's port buffers (25 ps) and the skew between the top's
# registers and the partition's (100 ps)
set_input_delay  {*}$link_clock -max 480 $phy_inputs
set_input_delay  {*}$link_clock -min   0 $phy_inputs
set_output_delay {*}$link_clock -max 480 $phy_outputs
set_output_delay {*}$link_clock -min   0 $phy_outputs

# ------------------------------------------------------------------------------
# Half-rate path and register slice on mod_half
# ------------------------------------------------------------------------------

set half_inputs  [get_ports {half_tx_data[*] half_tx_valid half_tx_mode cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set half_outputs [get_ports {half_rx_data[*] half_rx_valid cfg_ack cfg_rdata[*]}]

# The top's 1,225 ps and 100 ps of skew
set_input_delay  {*}$half_clock -max 1325 $half_inputs
set_input_delay  {*}$half_clock -min    0 $half_inputs
set_output_delay {*}$half_clock -max 1325 $half_outputs
set_output_delay {*}$half_clock -min    0 $half_outputs

# ------------------------------------------------------------------------------
# Clock control on clk_link, captured at the clock gate and the divider
# ------------------------------------------------------------------------------

set clock_control [get_ports {ctl_clk_en ctl_div_sync ctl_phase}]

# The top's 200 ps and 100 ps of skew. The gate and the divider are clocked
# ahead of the tree, so the partition's insertion comes out of its 562 ps.
set_input_delay  {*}$link_clock -max 300 $clock_control
set_input_delay  {*}$link_clock -min   0 $clock_control

# ------------------------------------------------------------------------------
# Deskew handshake on clk_link
# ------------------------------------------------------------------------------

set handshake_inputs  [get_ports {ctl_dsk_arm ctl_dsk_go}]
set handshake_outputs [get_ports {ctl_dsk_seen ctl_dsk_err}]

# The top's 362 ps and 100 ps of skew. ctl_dsk_go steers the read logic in the
# cycle it arrives, so the partition keeps 400 ps.
set_input_delay  {*}$link_clock -max 462 $handshake_inputs
set_input_delay  {*}$link_clock -min   0 $handshake_inputs

# The top's 462 ps and 100 ps of skew, for the route and the count in u_deskew
set_output_delay {*}$link_clock -max 562 $handshake_outputs
set_output_delay {*}$link_clock -min   0 $handshake_outputs

# ------------------------------------------------------------------------------
# Resets on clk_link, registered at the pin
# ------------------------------------------------------------------------------

set resets [get_ports {rst_link_n rst_cfg_n}]

# The top's 462 ps and 100 ps of skew, for a reset stage that feeds all four partitions
set_input_delay  {*}$link_clock -max 562 $resets
set_input_delay  {*}$link_clock -min   0 $resets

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
