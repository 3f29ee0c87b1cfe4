# ------------------------------------------------------------------------------
# d2d_adapter_east_locked.toml: east layout under the locked testbench
# ------------------------------------------------------------------------------

include = ["signoff/d2d_adapter.limits.toml", "signoff/d2d_adapter.common.toml", "signoff/d2d_adapter_east.power.toml"]
design  = "designs/d2d_adapter_eco_locked.json"

# Run for its bench and gatesim checks only (make signoff-adapter-locked
# LAYOUT=east): the patched RTL and the east layout's routed netlist
# under the locked testbench, unpatched
[files]
synth = "build/eco21/synth/synth.v"
def   = "build/east/d2d_adapter/final/final.def"
gds   = "build/east/d2d_adapter/final/final.gds"

[[macro]]
name = "d2d_module"
lef  = "build/east/d2d_adapter/partition/d2d_module.lef"
gds  = "build/east/d2d_module/views/d2d_module.gds"
lib  = { slow = "build/east/d2d_module/views/d2d_module_slow.lib", typical = "build/east/d2d_module/views/d2d_module_typical.lib", fast = "build/east/d2d_module/views/d2d_module_fast.lib" }
