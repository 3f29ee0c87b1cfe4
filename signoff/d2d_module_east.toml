# ------------------------------------------------------------------------------
# d2d_module_east.toml: module partition sign-off, east layout
# ------------------------------------------------------------------------------

include = ["signoff/d2d_module.limits.toml", "signoff/d2d_module.common.toml"]
design  = "designs/d2d_module.json"

[files]
synth = "build/east/d2d_module/final/synth.v"
def   = "build/east/d2d_module/final/final.def"
gds   = "build/east/d2d_module/final/final.gds"
