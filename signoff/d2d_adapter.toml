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

# Views of the hardened partition, from its own build, and the top's copy of
# its abstract with the edge pins cleared, which the layout was made with
[[macro]]
name = "d2d_module"
lef  = "build/d2d_adapter/partition/d2d_module.lef"
gds  = "build/d2d_module/views/d2d_module.gds"
lib  = { slow = "build/d2d_module/views/d2d_module_slow.lib", typical = "build/d2d_module/views/d2d_module_typical.lib", fast = "build/d2d_module/views/d2d_module_fast.lib" }

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The chip feeds the block from its supply bumps, which stand in a staggered
# array of 43.2 um, four M7 straps, per rail, VDD and VSS offset by half a
# pitch in both directions. Each bump is one feed point on the M7 strap of its
# net beneath it, and none stands over the notch.
[power]
sources.VDD = [
  ["M7", 3.088, 21.6], ["M7", 3.088, 64.8], ["M7", 3.088, 108.0], ["M7", 3.088, 151.2],
  ["M7", 3.088, 194.4], ["M7", 3.088, 237.6], ["M7", 3.088, 280.8], ["M7", 3.088, 324.0],
  ["M7", 46.288, 21.6], ["M7", 46.288, 64.8], ["M7", 46.288, 108.0], ["M7", 46.288, 151.2],
  ["M7", 46.288, 194.4], ["M7", 46.288, 237.6], ["M7", 46.288, 280.8], ["M7", 46.288, 324.0],
  ["M7", 89.488, 21.6], ["M7", 89.488, 64.8], ["M7", 89.488, 108.0], ["M7", 89.488, 151.2],
  ["M7", 89.488, 194.4], ["M7", 89.488, 237.6], ["M7", 89.488, 280.8], ["M7", 89.488, 324.0],
  ["M7", 132.688, 21.6], ["M7", 132.688, 64.8], ["M7", 132.688, 108.0], ["M7", 132.688, 151.2],
  ["M7", 132.688, 194.4], ["M7", 132.688, 237.6], ["M7", 132.688, 280.8], ["M7", 132.688, 324.0],
  ["M7", 175.888, 21.6], ["M7", 175.888, 64.8], ["M7", 175.888, 108.0], ["M7", 219.088, 21.6],
  ["M7", 219.088, 64.8], ["M7", 219.088, 108.0], ["M7", 262.288, 21.6], ["M7", 262.288, 64.8],
  ["M7", 262.288, 108.0],
]
sources.VSS = [
  ["M7", 23.600, 43.2], ["M7", 23.600, 86.4], ["M7", 23.600, 129.6], ["M7", 23.600, 172.8],
  ["M7", 23.600, 216.0], ["M7", 23.600, 259.2], ["M7", 23.600, 302.4], ["M7", 23.600, 345.6],
  ["M7", 66.800, 43.2], ["M7", 66.800, 86.4], ["M7", 66.800, 129.6], ["M7", 66.800, 172.8],
  ["M7", 66.800, 216.0], ["M7", 66.800, 259.2], ["M7", 66.800, 302.4], ["M7", 66.800, 345.6],
  ["M7", 110.000, 43.2], ["M7", 110.000, 86.4], ["M7", 110.000, 129.6], ["M7", 110.000, 172.8],
  ["M7", 110.000, 216.0], ["M7", 110.000, 259.2], ["M7", 110.000, 302.4], ["M7", 110.000, 345.6],
  ["M7", 153.200, 43.2], ["M7", 153.200, 86.4], ["M7", 153.200, 129.6], ["M7", 153.200, 172.8],
  ["M7", 153.200, 216.0], ["M7", 153.200, 259.2], ["M7", 153.200, 302.4], ["M7", 153.200, 345.6],
  ["M7", 196.400, 43.2], ["M7", 196.400, 86.4], ["M7", 239.600, 43.2], ["M7", 239.600, 86.4],
]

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

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, inserted when the chains are stitched and behind the divider flops at the root of the link tree"

[[allow]]
what   = "constant_output"
names  = ["fdi_rx_data[1008]", "fdi_rx_data[1009]", "fdi_rx_data[1010]", "fdi_rx_data[1011]", "fdi_rx_data[1012]", "fdi_rx_data[1013]", "fdi_rx_data[1014]", "fdi_rx_data[1015]", "fdi_rx_data[1016]", "fdi_rx_data[1017]", "fdi_rx_data[1018]", "fdi_rx_data[1019]", "fdi_rx_data[1020]", "fdi_rx_data[1021]", "fdi_rx_data[1022]", "fdi_rx_data[1023]"]
reason = "each half-flit ends with its CRC in bits 1023 to 1008, which the top checks and removes, so the protocol side receives bits 1007 to 0 and these bits are held at 0, as the interface specification gives them"

[[allow]]
what   = "unread_input"
names  = ["fdi_tx_data[1008]", "fdi_tx_data[1009]", "fdi_tx_data[1010]", "fdi_tx_data[1011]", "fdi_tx_data[1012]", "fdi_tx_data[1013]", "fdi_tx_data[1014]", "fdi_tx_data[1015]", "fdi_tx_data[1016]", "fdi_tx_data[1017]", "fdi_tx_data[1018]", "fdi_tx_data[1019]", "fdi_tx_data[1020]", "fdi_tx_data[1021]", "fdi_tx_data[1022]", "fdi_tx_data[1023]"]
reason = "each half-flit ends with its CRC in bits 1023 to 1008, which the top computes and inserts, so the protocol side sends bits 1007 to 0 and these bits are not read, as the interface specification gives them"
