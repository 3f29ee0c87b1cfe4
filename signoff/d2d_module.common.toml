# ------------------------------------------------------------------------------
# d2d_module.common.toml: module partition sign-off settings of every release
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/d2d_module_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/d2d_module_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets toward the top
# ------------------------------------------------------------------------------

# Half-rate path and register slice: the top's 1,225 ps and 100 ps of skew
[[timing.port]]
name      = ["half_*", "cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 1.325]
output_ns = [0.0, 1.325]

# Clock control, captured at the clock gate and the divider
[[timing.port]]
name      = ["ctl_clk_en", "ctl_div_sync", "ctl_phase"]
modes     = ["func"]
input_ns  = [0.0, 0.300]

# Deskew handshake: the top's 362 ps in and 462 ps out, and 100 ps of skew
[[timing.port]]
name      = ["ctl_dsk_*"]
modes     = ["func"]
input_ns  = [0.0, 0.462]
output_ns = [0.0, 0.562]

# Resets: the top's 462 ps and 100 ps of skew
[[timing.port]]
name      = ["rst_*"]
modes     = ["func"]
input_ns  = [0.0, 0.562]

# Scan ports in mode func: the constraints cut setup from scan_in and to
# scan_out there, since scan_en is held at 0, and keep hold from a minimum
# delay of 0. The maximum of half a link period stays for the timing views.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]

# ------------------------------------------------------------------------------
# Memories and scan
# ------------------------------------------------------------------------------

# The retry SRAMs run in the top-level testbench that tests this partition
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The partition's own testbench, driving its ports alone
[[extra_bench]]
top      = "module_tb"
files    = ["tb/module_tb.sv"]
plusargs = ["+test=registers", "+test=transmit", "+test=lanes", "+test=receive",
            "+test=overflow", "+test=resets", "+test=clocks", "+test=scan"]

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, scan_mode = 0 }
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted in the layout, and the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Clocking and structure
# ------------------------------------------------------------------------------

# The divider flop is clocked at the root of the link clock, ahead of the link
# tree, so that the half-rate tree behind it arrives with the link tree. Its
# inputs ctl_div_sync and ctl_phase are timed from that early clock.
[[timing.offset]]
name   = ["u_divider/half_q*"]
reason = "the half-rate divider is clocked at the root of the link clock, ahead of the tree, so that the half-rate tree meets the link tree at the gearbox crossings"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the half-rate tree to the link tree, inserted when the chains are stitched"

[[allow]]
what   = "unread_input"
names  = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[7]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register port carries byte addresses of 32-bit registers, and the partition's registers implement write data bits 14 to 8 and 6 to 0 alone"
