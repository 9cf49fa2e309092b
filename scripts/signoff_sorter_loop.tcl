# ============================================================================
# signoff_sorter_loop.tcl : sorter loop slack of every lane
# ============================================================================

source scripts/signoff_timing.tcl

if {[catch {
    set corners {SS FF}
    read_design $corners
    set parasitics [read_parasitics $corners]

    # Exceptions held back
    # The SDC is read with its path exceptions recorded but not applied, the
    # loop is timed, and then timed again with them. An exception that matches
    # any loop path changes that path's slack or removes its check. Case
    # analysis sets the mode and stays.
    set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing}
    set held {}
    foreach command $exception_commands {
        rename $command real_$command
        proc $command {args} [format {lappend ::held [list %s {*}$args]} $command]
    }
    set clocks [read_mode func]
    foreach command $exception_commands {
        rename $command {}
        rename real_$command $command
    }

    # Bank registers
    # Every register under a lane's sorter belongs to one of its banks. Paths end
    # at the D pins, since the scan inputs are not part of the loop.
    set lanes {}
    set data_pins {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {[regexp {g_lane\[([0-9]+)\]\.u_lane\.u_sorter\.g_bank} $name -> lane]} {
            dict lappend lanes $lane $cell
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin name] eq "D"} {
                    dict lappend data_pins $lane $pin
                }
            }
        }
    }
    if {![dict size $lanes]} {
        error "no sorter bank registers found"
    }
    set level_lanes {}
    for {set lane 0} {$lane < $::env(CHECK_LANES)} {incr lane} {
        lappend level_lanes $lane
    }
    if {[lsort -integer [dict keys $lanes]] ne $level_lanes} {
        error "sorter banks in lanes [lsort -integer [dict keys $lanes]], the level has $::env(CHECK_LANES) lanes"
    }

    # Loop paths
    # One path per endpoint, as endpoint and slack in ps, for each check.
    set checks {setup max SS hold min SS hold min FF}

    proc loop_ends {registers ends delay corner} {
        set found {}
        foreach end [find_timing_paths -from $registers -to $ends -path_delay $delay -scenes $corner \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            if {![$end is_check] || [$end is_path_delay]} {
                dict set found [get_full_name [[$end path] pin]] unconstrained
            } else {
                dict set found [get_full_name [[$end path] pin]] [format %.1f [ps [$end slack]]]
            }
        }
        return $found
    }

    proc time_loops {} {
        global lanes data_pins checks
        set result {}
        foreach lane [lsort -integer [dict keys $lanes]] {
            foreach {check delay corner} $checks {
                dict set result $lane $check/$corner [loop_ends [dict get $lanes $lane] [dict get $data_pins $lane] $delay $corner]
            }
        }
        return $result
    }

    set bare [time_loops]
    foreach command $held {
        {*}$command
    }
    set constrained [time_loops]

    # Report
    # The worst path of each lane and check goes to the path report.
    set paths_file $check_dir/sorter_loop_paths.rpt
    close [open $paths_file w]
    set failures 0
    set worst_rows {}
    puts [format "%-5s %9s %9s %14s %14s %14s" lane registers endpoints "setup SS (ps)" "hold SS (ps)" "hold FF (ps)"]
    foreach lane [lsort -integer [dict keys $lanes]] {
        set registers [dict get $lanes $lane]
        set row {}
        set counts {}
        foreach {check delay corner} $checks {
            set ends [dict get $constrained $lane $check/$corner]
            if {$ends ne [dict get $bare $lane $check/$corner]} {
                puts "lane $lane $check at $corner: an SDC exception changes the loop paths"
                incr failures
            }
            set slacks [lsearch -all -inline -not [dict values $ends] unconstrained]
            if {![llength $slacks] || [llength $slacks] != [dict size $ends]} {
                puts "lane $lane $check at $corner: [dict size $ends] endpoints, [llength $slacks] checked"
                incr failures
                lappend row -
                continue
            }
            set worst [tcl::mathfunc::min {*}$slacks]
            if {$worst < 0} {
                incr failures
            }
            lappend row $worst
            lappend counts [dict size $ends]
            set channel [open $paths_file a]
            puts $channel "lane $lane $check at $corner"
            close $channel
            report_checks -from $registers -to [dict get $data_pins $lane] -path_delay $delay -scenes $corner \
                -fields {slew cap fanout} -digits 1 >> $paths_file
        }
        puts [format "%-5s %9d %9s %14s %14s %14s" $lane [llength $registers] [lindex $counts 0] {*}$row]
        dict set worst_rows $lane $row
    }
    puts "[llength $held] SDC exceptions held back and applied again; $parasitics, $clocks"

    set figure [join [lmap lane [lsort -integer [dict keys $worst_rows]] {
        format "lane %d %s/%s/%s" $lane {*}[dict get $worst_rows $lane]
    }] ", "]
    set verdict [expr {$failures ? "FAIL" : "PASS"}]
    puts "CHECK sorter_loop $verdict setup SS/hold SS/hold FF slack in ps: $figure"
} message]} {
    puts "CHECK sorter_loop FAIL [lindex [split $message \n] 0]"
    puts $message
    exit 1
}
exit [expr {$failures ? 1 : 0}]
