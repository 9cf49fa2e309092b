# ============================================================================
# level.mk : level mdet, release 1.0
# ============================================================================
# Two lanes and four scan chains: the top's defaults, so no define is given.

LANES   ?= 2
CHAINS  := 4
DEFINES :=
DESIGN  := design.json
SDC     := constraints/mdet_func.sdc constraints/mdet_shift.sdc constraints/mdet_shared.sdc

# Release 1.0's views hold functional timing models only.
MODEL_MODES := func
SETTINGS_BASE :=

# Sign-off jobs side by side
SIGNOFF_JOBS := 4

# Section of the release record that holds the views of release 1.0
BASE_RELEASE := 2
