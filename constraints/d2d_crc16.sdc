# ------------------------------------------------------------------------------
# d2d_crc16.sdc: CRC unit synthesized on its own
# ------------------------------------------------------------------------------

# ==============================================================================
# Clock
# ==============================================================================

# The flit clock of the top, as a virtual clock: the unit has no registers
create_clock -name clk_flit -period 1777.78

# ==============================================================================
# Ports
# ==============================================================================

# Fixed budgets, so that the unit's cells depend on its own text alone. The
# data comes from the flit register through fan-out buffers to sixteen trees
# (transmit) or from the capture multiplexers (receive check). The result
# goes through two multiplexers to the half-flit register (transmit) or
# through the 16-bit compare into the first-half flags (receive check). The
# unit keeps 600 ps. At 400 ps its trees met the budget with 48% of their
# cells in SLVT, and at 600 ps with 0.6% (2,659 cells).
set_input_delay  700 -clock clk_flit [get_ports data*]
set_output_delay 477 -clock clk_flit [get_ports crc*]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
