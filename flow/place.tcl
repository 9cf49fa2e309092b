# ============================================================================
# place.tcl : global placement, scan stitching, repair and legalization
# ============================================================================

source flow/setup.tcl
source flow/queries.tcl
source flow/scan_stitch.tcl

load_stage 3_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# Shared unit regions
# Only registers keep their unit's name in the flat netlist, so a unit also
# takes the logic that feeds its registers alone. The placer keeps other
# cells out of the boxes, so each box is no larger than its unit needs.
set core    [[top_block] getCoreArea]
set members [unit_members [dict keys $unit_regions]]
set regions [open $report_dir/unit_regions.rpt w]
dict for {unit shares} $unit_regions {
    lassign $shares low high
    set insts [dict get $members $unit]
    set area  0.0
    foreach inst $insts {
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
    set y0    [expr {int([$core yMin] + $low * [$core dy])}]
    set y1    [expr {int([$core yMin] + $high * [$core dy])}]
    set width [expr {max($unit_least_width * 1000, $area / $unit_density / ($y1 - $y0))}]
    set x1    [expr {int([$core xMin] + $width)}]
    set region [odb::dbRegion_create [top_block] $unit]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$core xMin] $y0 $x1 $y1
    set group [odb::dbGroup_create $region $unit]
    foreach inst $insts {
        $group addInst $inst
    }
    puts $regions [format "%-10s %7d cells %9.1f um2  x %6.1f to %6.1f  y %6.1f to %6.1f" $unit [llength $insts] \
        [expr {$area / 1e6}] [expr {[$core xMin] / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$y1 / 1000.0}]]
}
close $regions

# Global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed
save_stage 4_1_global_place

# Scan chains
# Chains 0 to 2 take the core clock's flops and chain 3 the fabric clock's.
set chains [concat [stitch_chains clk $clk_chains $chain_band] [stitch_chains hclk $hclk_chains $chain_band]]
set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-6s %8s  %-44s %s" chain clock flops first last]
foreach row $chains {
    puts $report [format "%-6s %-6s %8d  %-44s %s" {*}$row]
}
close $report

# Repair and legalization
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies
# Cells that repair added need their supply pins joined too.
global_connect
check_supplies
check_macros

save_stage 4_place
