# ------------------------------------------------------------------------------
# d2d_module.toml: module partition sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/d2d_module.limits.toml"
design  = "designs/d2d_module.json"

[files]
synth = "build/d2d_module/final/synth.v"
def   = "build/d2d_module/final/final.def"
gds   = "build/d2d_module/final/final.gds"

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

# Scan ports, idle in mode func, timed at half a link period there so that no
# port or register is left unconstrained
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

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, scan_mode = 0 }
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted in the layout, and the RTL ties scan_out low"
