# ------------------------------------------------------------------------------
# d2d_adapter_locked.toml: south layout under the locked testbench
# ------------------------------------------------------------------------------

include = ["signoff/d2d_adapter.limits.toml", "signoff/d2d_adapter.common.toml", "signoff/d2d_adapter.power.toml"]
design  = "designs/d2d_adapter_eco_locked.json"

# Run for its bench and gatesim checks only (make signoff-adapter-locked):
# the patched RTL and the south layout's routed netlist under the locked
# testbench, unpatched
[files]
synth = "build/eco21/synth/synth.v"
def   = "build/d2d_adapter/final/final.def"
gds   = "build/d2d_adapter/final/final.gds"

[[macro]]
name = "d2d_module"
lef  = "build/d2d_adapter/partition/d2d_module.lef"
gds  = "build/d2d_module_eco/views/d2d_module.gds"
lib  = { slow = "build/d2d_module_eco/views/d2d_module_slow.lib", typical = "build/d2d_module_eco/views/d2d_module_typical.lib", fast = "build/d2d_module_eco/views/d2d_module_fast.lib" }
