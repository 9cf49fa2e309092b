# ============================================================================
# level.mk : level mdet, release 1.0
# ============================================================================
# Two lanes and four scan chains: the top's defaults, so no define is given.

LANES   ?= 2
CHAINS  := 4
DEFINES :=
DESIGN  := design.json
SDC     := constraints/mdet_func.sdc constraints/mdet_shift.sdc constraints/mdet_shared.sdc
SETTINGS_BASE :=

# Sign-off jobs side by side
SIGNOFF_JOBS := 4
