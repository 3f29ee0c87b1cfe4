# ------------------------------------------------------------------------------
# d2d_module_eco.toml: partition sign-off of the release 1.2 ECO
# ------------------------------------------------------------------------------

include = ["signoff/d2d_module.limits.toml", "signoff/d2d_module.common.toml"]
design  = "designs/d2d_module.json"

# The RTL of the partition does not change in release 1.2
[files]
synth = "build/d2d_module/final/synth.v"
def   = "build/d2d_module_eco/final/final.def"
gds   = "build/d2d_module_eco/final/final.gds"

# ------------------------------------------------------------------------------
# ECO against the routed release 1.1 partition
# ------------------------------------------------------------------------------

[frozen]
start  = "build/d2d_module/final/final.def"
keep   = ["ports", "netlist", "placement", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "release 1.2 adds only spare cells for later metal fixes: groups of flops, NAND2, NOR2, inverters and AO22 multiplexers with their tie cells and tie nets, all named spare_*, placed into gaps with every cell of release 1.1 locked"

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
