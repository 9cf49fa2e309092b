# ============================================================================
# mdet3.toml : sign-off configuration of mdet3, the three-lane derivative
# ============================================================================

include = ["signoff/mdet3.limits.toml", "signoff/mdet_common.toml"]
design  = "designs/mdet3.json"

# The block is 1.6 times mdet, so every tool gets twice its time.
patience = 2

[files]
synth = "build/mdet3/synth/mdet3.v"
def   = "build/mdet3/final/mdet3.def"
gds   = "build/mdet3/final/mdet3.gds"

[[mode]]
name = "func"
sdc  = ["constraints/mdet3_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mdet3_shift.sdc"]
