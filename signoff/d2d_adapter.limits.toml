# ------------------------------------------------------------------------------
# d2d_adapter.limits.toml: top-level sign-off limits
# ------------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Planned size of the top
cells = 18000

# Top share of the 3% static drop; each partition holds the other 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_link"]
modes          = ["func"]
period_ns      = 0.88889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["clk_flit"]
modes          = ["func"]
period_ns      = 1.77778
uncertainty_ns = [0.008, 0.053]

[[timing.clock]]
name           = ["clk_mgmt"]
modes          = ["func"]
period_ns      = 3.55556
uncertainty_ns = [0.008, 0.107]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# PHY side
[[timing.port]]
name      = ["phy*"]
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Protocol side, mesh stop in the notch
[[timing.port]]
name      = ["fdi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]

# Register port, management fabric across the die
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 1.960]
output_ns = [0.0, 1.960]

# Scan shift, every port
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads, every mode
[[timing.port]]
name    = ["phy*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Throughput and receive latency, from the testbench's FIGURE lines
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_tx_cycles_per_flit"
max    = 2.25

[[goal]]
figure = "bench_rx_cycles_per_flit"
max    = 2.25

[[goal]]
figure = "bench_rx_latency_cycles"
max    = 10

# ------------------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------------------

# Bounding box of the L-shaped top. The frozen top's 10,807 um2 of cells and
# the SRAMs' 11,236 um2 at 52% need 42,390 um2 outside the partitions; with
# four partitions at 58% (6,216 um2 each), the 6 um clock channel, the south
# strip, the 12 um channel under the notch and the arm over the west 60%, the
# bounding box is at most 92,570 um2
[[goal]]
figure = "die_area_um2"
max    = 92570
