# ------------------------------------------------------------------------------
# d2d_module.toml: module partition sign-off configuration
# ------------------------------------------------------------------------------

include = ["signoff/d2d_module.limits.toml", "signoff/d2d_module.common.toml"]
design  = "designs/d2d_module.json"

[files]
synth = "build/d2d_module/final/synth.v"
def   = "build/d2d_module/final/final.def"
gds   = "build/d2d_module/final/final.gds"
