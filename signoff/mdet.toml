# ============================================================================
# mdet.toml : sign-off configuration of the mdet block
# ============================================================================

include = "signoff/mdet.limits.toml"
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

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot"]
reason = "an AHB-Lite slave with single-word registers takes no action on burst type or protection"
