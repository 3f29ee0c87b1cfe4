# ------------------------------------------------------------------------------
# d2d_adapter_east.toml: top sign-off of the east layout
# ------------------------------------------------------------------------------

include = ["signoff/d2d_adapter.limits.toml", "signoff/d2d_adapter.common.toml", "signoff/d2d_adapter_east.power.toml"]
design  = "designs/d2d_adapter_eco.json"

# The release 2.0 RTL with the patches of eco/release21, eco/release31 and
# eco/release32, laid out with its partitions on the east edge; the
# testbench also takes the patch of eco/release33
[files]
synth = "build/eco21/synth/synth.v"
def   = "build/east/d2d_adapter/final/final.def"
gds   = "build/east/d2d_adapter/final/final.gds"

# The east partition's layout and views, and the top's copy of its abstract
# with the edge pins cleared
[[macro]]
name = "d2d_module"
lef  = "build/east/d2d_adapter/partition/d2d_module.lef"
gds  = "build/east/d2d_module/views/d2d_module.gds"
lib  = { slow = "build/east/d2d_module/views/d2d_module_slow.lib", typical = "build/east/d2d_module/views/d2d_module_typical.lib", fast = "build/east/d2d_module/views/d2d_module_fast.lib" }
