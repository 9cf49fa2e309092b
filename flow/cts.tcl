# ============================================================================
# cts.tcl : clock trees, SRAM clock hanging and timing repair
# ============================================================================

source flow/setup.tcl
source flow/queries.tcl
source flow/scan_stitch.tcl

load_stage 4_place {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers around them.
foreach inst [macro_instances] {
    [$inst findITerm clk] disconnect
}

# Trees
clock_tree_synthesis \
    -buf_list     $clock_buffers \
    -root_buf     $clock_root_buffer \
    -max_skew     $clock_max_skew \
    -max_sink_slew $clock_max_slew \
    -no_inverters

set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# ============================================================================
# SRAM clocks on the register tree
# ============================================================================

# Ungated tree nets
# Every net that the clock port reaches through tree buffers alone carries
# the ungated clock, as the SRAM's own pin did.
proc ungated_nets {port} {
    set found {}
    set waiting [list [[[top_block] findBTerm $port] getNet]]
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst] && ![string match INV* [[$inst getMaster] getName]]} {
                lappend waiting [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc add_buffer {cell pin place name} {
    set added [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins [list $pin] \
                   -location $place -buffer_name $name -net_name $name]
    return [sta::sta_to_db_inst $added]
}

# Hang and pad
# A buffer beside each SRAM's clock pin takes the pin's load off the tree. It
# tries the ungated nets nearest to it among those whose driver switches 2 to
# 12 windows before the target, and keeps the first on which the SRAM's
# arrival is not late. Delay buffers ahead of it then bring the arrival to
# within half a window of the target.
set tree_nets {}
foreach net [ungated_nets clk] {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        lappend tree_nets [list $net [pin_arrival $driver] [iterm_place $driver]]
    }
}

set hang_report [open $report_dir/sram_clocks.rpt w]
puts $hang_report [format "%-52s %9s %9s %9s %8s %7s %6s" SRAM registers target arrival lead buffers tries]
set sram_index 0
foreach inst [macro_instances] {
    incr sram_index
    lassign [write_stage_arrival $inst] register_arrival register_count
    set target [expr {$register_arrival - $sram_clock_lead}]
    set pin    [$inst findITerm clk]
    lassign [iterm_place $pin] pin_x pin_y
    set place  [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]]

    set candidates {}
    foreach entry $tree_nets {
        lassign $entry net arrival driver_place
        if {$arrival < $target - 12 * $sram_clock_window || $arrival > $target - 2 * $sram_clock_window} {
            continue
        }
        lassign $driver_place x y
        lappend candidates [list $net [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
    if {![llength $candidates]} {
        error "no ungated clock net switches in time for [$inst getName]"
    }
    set candidates [lsort -real -index 1 $candidates]
    $pin connect [lindex $candidates 0 0]
    set hang  [add_buffer $sram_hang_buffer [get_pins [$inst getName]/clk] $place sram_clock_$sram_index]
    set input [$hang findITerm A]

    set tries 0
    foreach candidate [lrange $candidates 0 19] {
        $input disconnect
        $input connect [lindex $candidate 0]
        estimate_parasitics -placement
        set arrival [pin_arrival $pin]
        incr tries
        if {$arrival <= $target} {
            break
        }
    }
    if {$arrival > $target} {
        error "no ungated clock net reaches [$inst getName] in time"
    }

    # A delay buffer that takes the arrival further from the target than it
    # was is taken out again.
    set hanging [list [$hang getName]]
    while {$arrival < $target - $sram_clock_window / 2.0 && [llength $hanging] < 8} {
        set delay   [add_buffer $sram_delay_buffer [get_pins [$hang getName]/A] $place sram_clock_${sram_index}_delay]
        estimate_parasitics -placement
        set delayed [pin_arrival $pin]
        if {$delayed - $target > $target - $arrival} {
            set upstream [[$delay findITerm A] getNet]
            set between  [[$delay findITerm Y] getNet]
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $between
            $input connect $upstream
            estimate_parasitics -placement
            set arrival [pin_arrival $pin]
            break
        }
        lappend hanging [$delay getName]
        set arrival $delayed
    }
    set buffers [expr {[llength $hanging] - 1}]

    # Repair leaves the hanging buffers as they are.
    foreach name $hanging {
        set_dont_touch [get_cells $name]
    }
    puts $hang_report [format "%-52s %9d %9.1f %9.1f %8.1f %7d %6d" [$inst getName] $register_count \
        $target $arrival [expr {$register_arrival - $arrival}] $buffers $tries]
}
close $hang_report

# ============================================================================
# Scan chains by clock leaf
# ============================================================================

set chains [concat [stitch_chains clk $clk_chains $chain_band leaf_order] \
                   [stitch_chains hclk $hclk_chains $chain_band leaf_order]]
set report [open $report_dir/scan_chains_cts.rpt w]
puts $report [format "%-6s %-6s %8s  %-44s %s" chain clock flops first last]
foreach row $chains {
    puts $report [format "%-6s %-6s %8s  %-44s %s" {*}$row]
}
close $report

# Buffers left driving nothing
# Repair may have buffered a long link of the earlier chains.
set idle 1
while {$idle} {
    set idle 0
    foreach inst [[top_block] getInsts] {
        if {![is_buffer $inst]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            set idle 1
        }
    }
}
estimate_parasitics -placement

# ============================================================================
# Port buffers
# ============================================================================

# Every switching port meets a buffer alone. The buffers go in after the
# chains are stitched again, since stitching joins the scan ports to flops.
# scan_en is constant in the functional constraints, so buffer_ports leaves
# it out, but it switches in shift mode.
buffer_ports
insert_buffer -buffer_cell [lindex [get_lib_cells */$port_buffer] 0] -net [get_nets scan_en] \
    -buffer_name scan_en_port -net_name scan_en_port
estimate_parasitics -placement

# ============================================================================
# Repair and legalization
# ============================================================================

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Supplies
global_connect
check_supplies
check_macros

save_stage 5_cts
