# ============================================================================
# scan_swap.tcl : replace each functional flop by its scan twin
# ============================================================================

source flow/setup.tcl
source flow/queries.tcl

load_stage 1_floorplan

# Swap
# The kit's scan flops are not pin-compatible with the plain ones, so each
# flop is rebuilt as its twin under its own name, with the scan enable tied to
# scan_en and the scan input left for stitching after placement. The reset
# synchronizers stay plain flops outside the chains.
set scan_enable [[[top_block] findBTerm scan_en] getNet]
set resync      [reset_sync_flops $reset_ports]
set swapped     0
set kept        {}
foreach inst [[top_block] getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    set master [$inst getMaster]
    set twin   [scan_twin [$master getName]]
    if {$twin eq "NULL" || $inst in $resync} {
        lappend kept [list [$inst getName] [$master getName]]
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan [odb::dbInst_create [top_block] $twin ${name}_scan]
    odb::dbInst_destroy $inst
    $scan rename $name
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# Report
set report [open $report_dir/scan_swap.rpt w]
puts $report [format "%-24s %8d" "flops swapped" $swapped]
puts $report [format "%-24s %8d" "flops kept plain" [llength $kept]]
foreach entry $kept {
    puts $report [format "  %-48s %s" {*}$entry]
}
close $report

save_stage 2_scan
