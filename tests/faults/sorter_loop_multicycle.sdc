# ============================================================================
# sorter_loop_multicycle.sdc : deliberate test bug, exception on the sorter loop
# ============================================================================

source [mode_sdc func]

# Sorter loop
# A two-cycle setup on the paths into the first lane's sorter banks, which
# the sorter loop check must find, because the loop takes no exception. The
# wildcards stand for the escaped brackets of the lane's flat names.
set_multicycle_path 2 -setup -to [get_cells {g_lane*0*.u_lane.u_sorter.g_bank*}]
