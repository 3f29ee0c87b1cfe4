# ------------------------------------------------------------------------------
# d2d_module.limits.toml: module partition sign-off limits
# ------------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Planned size of one partition
cells = 22000

# Partition share of the 3% static drop; the top holds the other 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_link"]
modes          = ["func"]
period_ns      = 0.88889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["mod_half"]
modes          = ["func"]
period_ns      = 1.77778
uncertainty_ns = [0.008, 0.053]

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
name      = ["phy_*"]
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Scan shift, every port
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads, every mode
[[timing.port]]
name    = ["phy_*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------------------

# 58% utilization of the frozen partition's 3,503 um2 of cells gives a core of
# 6,040 um2; with the 0.54 um core ring the die is at most 6,216 um2
[[goal]]
figure = "die_area_um2"
max    = 6216
