# ============================================================================
# mdet.toml : sign-off configuration of the mdet block
# ============================================================================

include = ["signoff/mdet.limits.toml", "signoff/mdet_common.toml"]
design  = "design.json"

[files]
synth = "build/mdet/synth/mdet.v"
def   = "build/mdet/final/mdet.def"
gds   = "build/mdet/final/mdet.gds"

[[mode]]
name = "func"
sdc  = ["constraints/mdet_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mdet_shift.sdc"]
