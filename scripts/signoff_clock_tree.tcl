# ============================================================================
# signoff_clock_tree.tcl : clock insertion delay and skew at every corner
# ============================================================================

source scripts/signoff_timing.tcl

set corners {SS TT FF}

if {[catch {
    read_design $corners
    set parasitics [read_parasitics $corners]
    set clocks     [read_mode func]
    if {!$::clock_tree_built} {
        error "no clock tree: an input port drives flops directly"
    }

    # Latency and skew
    # Insertion delay is the network latency of rising edges at the register
    # clock pins. report_clock_skew drops its -clocks option, so each
    # clock's skew comes from the command beneath it.
    set rows {}
    puts [format "%-5s %-6s %8s %8s %8s %11s %10s" clock corner "min (ps)" "max (ps)" spread "setup skew" "hold skew"]
    foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
        foreach corner $corners {
            set latency [captured [list report_clock_latency -clocks $clock -scenes $corner -digits 1]]
            if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n\s*(-?[0-9.]+) skew} $latency -> low high spread]} {
                error "no latency of $clock at $corner in:\n$latency"
            }
            if {$low <= 0} {
                error "$clock reaches a register at $corner with no insertion delay"
            }
            set skews {}
            foreach side {setup hold} {
                set text [captured [list sta::report_clk_skew [get_clocks $clock] [get_scenes $corner] $side 0 1]]
                if {![regexp "(-?\[0-9.\]+) $side skew" $text -> skew]} {
                    error "no $side skew of $clock at $corner in:\n$text"
                }
                lappend skews $skew
            }
            puts [format "%-5s %-6s %8.1f %8.1f %8.1f %11.1f %10.1f" $clock $corner $low $high $spread {*}$skews]
            lappend rows "$clock $corner $low-$high/[join $skews /]"
        }
    }
    puts "$parasitics, $clocks"
    puts "CHECK clock_tree PASS insertion min-max/setup skew/hold skew in ps: [join $rows {, }]"
} message]} {
    puts "CHECK clock_tree FAIL [lindex [split $message \n] 0]"
    puts $message
    exit 1
}
exit 0
