# ------------------------------------------------------------------------------
# d2d_adapter.toml: adapter top-level sign-off configuration
# ------------------------------------------------------------------------------

include = ["signoff/d2d_adapter.limits.toml", "signoff/d2d_adapter.common.toml", "signoff/d2d_adapter.power.toml"]
design  = "designs/d2d_adapter_eco.json"

# The release 2.0 RTL with the patches of eco/release21, eco/release31 and
# eco/release32, laid out with its partitions on the south edge; the
# testbench also takes the patch of eco/release33
[files]
synth = "build/eco21/synth/synth.v"
def   = "build/d2d_adapter/final/final.def"
gds   = "build/d2d_adapter/final/final.gds"

# Views of the hardened partition with its spare cells, which the top hands
# off, and the top's copy of its abstract with the edge pins cleared, which
# the layout was made with
[[macro]]
name = "d2d_module"
lef  = "build/d2d_adapter/partition/d2d_module.lef"
gds  = "build/d2d_module_eco/views/d2d_module.gds"
lib  = { slow = "build/d2d_module_eco/views/d2d_module_slow.lib", typical = "build/d2d_module_eco/views/d2d_module_typical.lib", fast = "build/d2d_module_eco/views/d2d_module_fast.lib" }
