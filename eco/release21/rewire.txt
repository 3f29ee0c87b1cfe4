# -----------------------------------------------------------------------------
# rewire.txt: spare-cell connections of the release 2.1 ECO
# -----------------------------------------------------------------------------
# Each line connects an instance's pin to a net: a new net (eco21_*), the
# net now on another pin (INSTANCE/PIN), or none (-) to take the pin off its
# net. A spare's input that is rewired leaves its tie net.

# Phase of clk_mgmt at the last clk_flit edge; first_n is low at the first
# clk_flit edge of each clk_mgmt cycle (group 63, beside reg_phase)
spare_63_ff0    D     _047550_/Y
spare_63_inv0   A     spare_63_ff0/QN
spare_63_inv0   Y     eco21_phase
spare_63_mux0   A1    _047550_/Y
spare_63_mux0   A2    eco21_phase
spare_63_mux0   B1    u_clocks/reg_phase$_DFF_P_/QN
spare_63_mux0   B2    spare_63_ff0/QN
spare_63_mux0   Y     eco21_first_n_local
spare_63_buf0   A     eco21_first_n_local
spare_63_buf0   Y     eco21_first_n
spare_7_inv0    A     eco21_first_n
spare_7_inv0    Y     eco21_first

# EVENTS clears 0 to 4 act at the first edge only
spare_1_mux0    A1    u_regs/event_clear[0]$_DFF_P_/QN
spare_1_mux0    A2    spare_1_tiehi/H
spare_1_mux0    B1    eco21_first_n
spare_1_mux0    B2    spare_1_tiehi/H
spare_1_mux0    Y     eco21_keep0
_064485_        A3    eco21_keep0
spare_7_inv1    A     u_regs/event_clear[1]$_DFF_P_/QN
spare_7_inv1    Y     eco21_clear1
spare_7_nand1   A     eco21_clear1
spare_7_nand1   B     eco21_first
spare_7_nand1   Y     eco21_keep1
_064488_        A3    eco21_keep1
spare_8_mux0    A1    u_regs/event_clear[2]$_DFF_P_/QN
spare_8_mux0    A2    spare_8_tiehi/H
spare_8_mux0    B1    eco21_first_n
spare_8_mux0    B2    spare_8_tiehi/H
spare_8_mux0    Y     eco21_keep2
_064491_        A3    eco21_keep2
spare_8_inv0    A     u_regs/event_clear[3]$_DFF_P_/QN
spare_8_inv0    Y     eco21_clear3
spare_8_nand0   A     eco21_clear3
spare_8_nand0   B     eco21_first
spare_8_nand0   Y     eco21_keep3
_064494_        A3    eco21_keep3
spare_8_inv1    A     u_regs/event_clear[4]$_DFF_P_/QN
spare_8_inv1    Y     eco21_clear4
spare_8_nand1   A     eco21_clear4
spare_8_nand1   B     eco21_first
spare_8_nand1   Y     eco21_keep4
_064497_        A3    eco21_keep4

# event_clear[5] on clk_mgmt: the EVENTS write strobe and wdata_q[5]
spare_1_nand0   A     _065081_/Y
spare_1_nand0   B     load_slew29459/Y
spare_1_nand0   Y     eco21_clear5_next_n
spare_1_inv0    A     eco21_clear5_next_n
spare_1_inv0    Y     eco21_clear5_next
spare_1_ff0     D     eco21_clear5_next

# EVENTS[5] on clk_flit: set by inject_fire with the half_tx_valid terms,
# cleared at the first edge, reset by mgmt_reset_n
spare_7_nor0    A     _050865_/Y
spare_7_nor0    B     _051376_/Y
spare_7_nor0    Y     eco21_injected_set
spare_7_nor1    A     spare_1_ff0/QN
spare_7_nor1    B     eco21_first_n
spare_7_nor1    Y     eco21_clear5_now
spare_8_nor0    A     spare_7_ff0/QN
spare_8_nor0    B     eco21_clear5_now
spare_8_nor0    Y     eco21_injected_kept
spare_7_mux0    A1    rebuffer31915/Y
spare_7_mux0    A2    eco21_injected_set
spare_7_mux0    B1    rebuffer31915/Y
spare_7_mux0    B2    eco21_injected_kept
spare_7_mux0    Y     eco21_injected_next
spare_7_ff0     D     eco21_injected_next

# Read data bit 5 of EVENTS into reg_rdata[5]
spare_1_inv1    A     spare_7_ff0/QN
spare_1_inv1    Y     eco21_injected
spare_1_nand1   A     eco21_injected
spare_1_nand1   B     _064130_/A
spare_1_nand1   Y     eco21_read5_n
spare_7_nand0   A     _064219_/Y
spare_7_nand0   B     eco21_read5_n
spare_7_nand0   Y     eco21_rdata5
_064221_        A3    eco21_rdata5
_064220_        Y     -
