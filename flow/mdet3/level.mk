# ============================================================================
# level.mk : level mdet3, the three-lane derivative
# ============================================================================
# The define selects the top mdet3, with its lane and chain counts.

LANES   := 3
CHAINS  := 6
DEFINES := MDET3=1
DESIGN  := designs/mdet3.json
SDC     := constraints/mdet3_func.sdc constraints/mdet3_shift.sdc constraints/mdet_shared.sdc

# Timing models are written for both modes.
MODEL_MODES := func shift

# Settings that mdet3 starts from
SETTINGS_BASE := flow/mdet/settings.tcl

# Sign-off jobs side by side: at three the run took up to 37 GB of the build
# machine's 47 GB, so no more are started.
SIGNOFF_JOBS := 3

# Section of the release record that holds the views of release 1.2
BASE_RELEASE := 6
