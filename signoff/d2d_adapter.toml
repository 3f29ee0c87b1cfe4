# ------------------------------------------------------------------------------
# d2d_adapter.toml: adapter top-level sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/d2d_adapter.limits.toml"
design  = "designs/d2d_adapter.json"

[files]
synth = "build/d2d_adapter/final/synth.v"
def   = "build/d2d_adapter/final/final.def"
gds   = "build/d2d_adapter/final/final.gds"

# Longest bound on an asynchronous reset input
[timing]
max_delay_ns = 0.888

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/d2d_adapter_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/d2d_adapter_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets of the project
# ------------------------------------------------------------------------------

# Scan ports, idle in mode func, timed at half a link period there so that no
# port or register is left unconstrained
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Views of the hardened partition, from its own build
[[macro]]
name = "d2d_module"
lef  = "build/d2d_module/views/d2d_module.lef"
gds  = "build/d2d_module/views/d2d_module.gds"
lib  = { slow = "build/d2d_module/views/d2d_module_slow.lib", typical = "build/d2d_module/views/d2d_module_typical.lib", fast = "build/d2d_module/views/d2d_module_fast.lib" }

# ------------------------------------------------------------------------------
# Resets and scan
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "rst_link_n", "rst_mgmt_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each sampled by a two-stage synchronizer on clk_link in u_clocks"

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, scan_mode = 0 }
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted in the layout, and the RTL ties scan_out low"
