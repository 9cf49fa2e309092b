# ============================================================================
# route.tcl : global route, repair, fill and detailed route
# ============================================================================

source flow/setup.tcl
source flow/queries.tcl

set ::clock_tree_built 1
load_stage 5_cts {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ============================================================================
# Global route and repair
# ============================================================================

dict for {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $report_dir/6_congestion.rpt
estimate_parasitics -global_routing

# Repair on global routes
# The repairs' new cells are routed again at the end of the session.
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >  $report_dir/6_1_global_route_slack.rpt
report_worst_slack -min -digits 1 >> $report_dir/6_1_global_route_slack.rpt

# Antennas
# The kit's LEFs carry no antenna rules and no diode cell, so nothing can be
# repaired and the check must find nothing.
proc check_no_antennas {} {
    set found [check_antennas]
    if {$found} {
        error "$found antenna violations, which the kit has no cell to repair"
    }
}
check_no_antennas

# Fill
filler_placement $fill_cells
global_connect
check_supplies
save_stage 6_1_global_route

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
    -output_drc           $report_dir/6_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1]
check_no_antennas
check_placement -verbose
check_macros

# The stage is saved for inspection, then fails if the router left any
# violation.
save_stage 6_route
if {![file exists $report_dir/6_route_drc.rpt] || [file size $report_dir/6_route_drc.rpt] > 0} {
    error "detailed routing left violations, or no report of them ($report_dir/6_route_drc.rpt)"
}

# Parasitics
# Written after the database, since extraction drops the router's patches.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
