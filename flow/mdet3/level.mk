# ============================================================================
# level.mk : level mdet3, the three-lane derivative
# ============================================================================
# The top takes its name, lane count and chain count from these defines.

LANES   := 3
CHAINS  := 6
DEFINES := MDET_TOP=mdet3 MDET_LANES=3 MDET_CHAINS=6
DESIGN  := designs/mdet3.json
SDC     := constraints/mdet3_func.sdc constraints/mdet3_shift.sdc constraints/mdet_shared.sdc

# Settings that mdet3 starts from
SETTINGS_BASE := flow/mdet/settings.tcl
