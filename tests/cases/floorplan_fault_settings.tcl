# ============================================================================
# floorplan_fault_settings.tcl : targets that the placed floorplan breaks
# ============================================================================

source flow/mdet/settings.tcl

# Faults
# The floorplan check must refuse each of these against the real layout.
set height_over_width 0.667
set start_utilization 0.70
set west_layers       {M5 M7}
set hclk_chains       {3 4}
