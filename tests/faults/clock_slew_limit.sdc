# ============================================================================
# clock_slew_limit.sdc : deliberate test bug, clock slew limit no tree meets
# ============================================================================

source [mode_sdc $::env(CHECK_MODE)]

# Clock slew
# A 5 ps limit on every clock path, far under what any buffer gives, so the
# clock slew check must refuse the layout.
set_max_transition -clock_path 5 [all_clocks]
