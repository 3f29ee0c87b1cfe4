# ------------------------------------------------------------------------------
# d2d_adapter_eco.toml: top sign-off of the release 1.2 ECO
# ------------------------------------------------------------------------------

include = ["signoff/d2d_adapter.limits.toml", "signoff/d2d_adapter.common.toml"]
design  = "designs/d2d_adapter_eco.json"

# The RTL of release 1.2 is the release 1.1 RTL with the patches of eco/,
# synthesized on its own for the equivalence proof
[files]
synth = "build/eco/synth/synth.v"
def   = "build/d2d_adapter_eco/final/final.def"
gds   = "build/d2d_adapter_eco/final/final.gds"

# The partition's release 1.2 layout and views, with spare cells. The top's
# database was made with the release 1.1 abstract, whose pins and size the
# spares do not change.
[[macro]]
name = "d2d_module"
lef  = "build/d2d_adapter/partition/d2d_module.lef"
gds  = "build/d2d_module_eco/views/d2d_module.gds"
lib  = { slow = "build/d2d_module_eco/views/d2d_module_slow.lib", typical = "build/d2d_module_eco/views/d2d_module_typical.lib", fast = "build/d2d_module_eco/views/d2d_module_fast.lib" }

# ------------------------------------------------------------------------------
# ECO against the routed release 1.1 top
# ------------------------------------------------------------------------------

# The comparison of pins reads signal pins only, so the supply pins, whose
# M7 straps release 1.2 cuts back out of the notch, can't be listed under
# except: a name that matches no change fails. The cut is reported shape by
# shape by the ECO's notch step and checked by the hand-off read-back.
[frozen]
start  = "build/d2d_adapter/final/final.def"
keep   = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "release 1.2 adds the CRC injection logic and spare cells to the routed release 1.1 top with every cell of release 1.1 in place, and cuts the M7 supply straps back out of the notch"

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
