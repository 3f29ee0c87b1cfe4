# ------------------------------------------------------------------------------
# d2d_adapter.common.toml: adapter top-level sign-off settings of every release
# ------------------------------------------------------------------------------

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

# Scan ports in mode func: the constraints cut setup from scan_in and to
# scan_out there, since scan_en is held at 0, and keep hold from a minimum
# delay of 0. The maximum of half a link period stays for the timing views.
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

# ------------------------------------------------------------------------------
# Resets and scan
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "rst_link_n", "rst_mgmt_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each sampled by a two-stage synchronizer on clk_link in u_clocks"

# Scan inputs in mode func: their setup is cut there, so the crossing check
# reads them as asynchronous. They are idle while scan_en is 0, and no
# register takes them (equivalence under scan_en = 0); in shift they are
# timed against scan_clk.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan_in is idle in mode func, where scan_en is held at 0 and every scan flop loads its functional input, so no register takes it; in mode shift it is timed against scan_clk"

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
