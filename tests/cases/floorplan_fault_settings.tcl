# ============================================================================
# floorplan_fault_settings.tcl : targets that the placed floorplan breaks
# ============================================================================

source flow/$::env(BLOCK)/settings.tcl

# Faults
# The floorplan check must refuse each of these against the real layout of
# the level. The added chain has no scan port.
set height_over_width 0.667
set start_utilization 0.70
set west_layers       {M5 M7}
lappend hclk_chains   [llength [concat $clk_chains $hclk_chains]]
