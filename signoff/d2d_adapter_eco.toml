# ------------------------------------------------------------------------------
# d2d_adapter_eco.toml: top sign-off of the release 2.1 metal-only ECO
# ------------------------------------------------------------------------------

include = ["signoff/d2d_adapter.limits.toml", "signoff/d2d_adapter.common.toml", "signoff/d2d_adapter.power.toml"]
design  = "designs/d2d_adapter_eco.json"

# The RTL of release 2.1 is the release 2.0 RTL with the patches of
# eco/release21, synthesized by the release 2.0 synthesis for the
# equivalence proof. This configuration runs at v3.0, the last commit that
# builds the release 2.1 metal ECO; at later commits no make target runs it,
# and build/eco21 holds the sources with the patches of eco/release21,
# eco/release31, eco/release32 and eco/release33
[files]
synth = "build/eco21/synth/synth.v"
def   = "build/d2d_adapter_eco/final/final.def"
gds   = "build/d2d_adapter_eco/final/final.gds"

# The partition as in release 2.0: its layout and views with spare cells,
# and the top's copy of its abstract with the edge pins cleared
[[macro]]
name = "d2d_module"
lef  = "build/d2d_adapter/partition/d2d_module.lef"
gds  = "build/d2d_module_eco/views/d2d_module.gds"
lib  = { slow = "build/d2d_module_eco/views/d2d_module_slow.lib", typical = "build/d2d_module_eco/views/d2d_module_typical.lib", fast = "build/d2d_module_eco/views/d2d_module_fast.lib" }

# ------------------------------------------------------------------------------
# Metal-only change of the routed release 2.0 top
# ------------------------------------------------------------------------------

[frozen]
start  = "build/d2d_adapter/final/final.def"
keep   = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 2.1 rewires spare cells of the routed release 2.0 top and routes the changed nets; no cell is added, removed, moved, resized or renamed"
