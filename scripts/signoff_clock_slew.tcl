# ============================================================================
# signoff_clock_slew.tcl : slew at every clock tree pin against the SDC
# ============================================================================

source scripts/signoff_timing.tcl

set corners {SS TT FF}
set mode    $::env(CHECK_MODE)

# Clock network pins
# From each clock port through buffers, inverters, clock gates and any other
# logic, to the clock pins of registers and SRAMs, which end the walk.
proc network_pins {port} {
    set pins    [list $port]
    set waiting [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen    {}
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$master isBlock] || ([$master isSequential] && [$inst findITerm GCLK] eq "NULL")} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins "[$inst getName]/[[$output getMTerm] getName]"
                    lappend waiting [$output getNet]
                }
            }
        }
    }
    return $pins
}

if {[catch {
    read_design $corners
    set parasitics [read_parasitics $corners]

    # Limits
    # Each set_max_transition -clock_path of the mode's SDC is recorded as
    # it runs: value in ps, and the clocks it names. A limit on one edge is
    # held against both, which can only be stricter.
    set limits {}
    rename set_max_transition real_set_max_transition
    proc set_max_transition {args} {
        if {"-clock_path" in $args} {
            lappend ::limits $args
        }
        real_set_max_transition {*}$args
    }
    set clocks [read_mode $mode]
    rename set_max_transition {}
    rename real_set_max_transition set_max_transition

    set bound {}
    foreach call $limits {
        set words [lsearch -all -inline -not -regexp $call {^-(clock_path|rise|fall)$}]
        if {[llength $words] != 2 || ![string is double [lindex $words 0]]} {
            error "set_max_transition $call: only a value and clocks can be judged"
        }
        lassign $words value objects
        foreach object $objects {
            if {![sta::is_object $object] || [sta::object_type $object] ne "Clock"} {
                error "set_max_transition $call: only a value and clocks can be judged"
            }
            set clock [get_name $object]
            if {![dict exists $bound $clock] || $value < [dict get $bound $clock]} {
                dict set bound $clock $value
            }
        }
    }

    # Slew at every pin
    # The worst of rising and falling slew, at its late value, at each corner.
    # Clocks without a limit are measured and not judged.
    set failures 0
    set worst_rows {}
    set report [open $check_dir/clock_slew_$mode.rpt w]
    foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
        set limit [expr {[dict exists $bound $clock] ? [dict get $bound $clock] : "none"}]
        set ports [lmap source [get_property [get_clocks $clock] sources] {get_full_name $source}]
        set names {}
        foreach port $ports {
            lappend names {*}[network_pins $port]
        }
        foreach corner $corners {
            set scenes [get_scenes $corner]
            set worst  0.0
            set where  ""
            set over   0
            foreach name $names {
                set pin [sta::find_pin $name]
                if {$pin in {"" NULL}} {
                    error "no pin $name in the timing graph"
                }
                set pin_worst 0.0
                foreach vertex [$pin vertices] {
                    foreach edge {rise fall} {
                        set slew [$vertex slew_scenes_string $edge $scenes max 0 1]
                        if {![string is double -strict $slew]} {
                            error "no slew at $name at $corner"
                        }
                        set pin_worst [expr {max($pin_worst, $slew)}]
                    }
                }
                if {$limit ne "none" && $pin_worst > $limit} {
                    incr over
                    puts $report [format "%-5s %-3s %7.1f ps  %s" $clock $corner $pin_worst $name]
                }
                if {$pin_worst > $worst} {
                    set worst $pin_worst
                    set where $name
                }
            }
            puts [format "%-5s %-5s %-3s %6d pins  worst %6.1f ps (limit %s) at %s, %d over" \
                $mode $clock $corner [llength $names] $worst $limit $where $over]
            incr failures $over
            lappend worst_rows [format "%s %s %.1f/%s" $clock $corner $worst $limit]
        }
    }
    close $report
    set verdict [expr {$failures ? "FAIL" : "PASS"}]
    puts "MODE $mode $verdict worst/limit in ps: [join $worst_rows {, }]; [dict size $bound] clocks limited; $parasitics, $clocks"
} message]} {
    puts "MODE $mode FAIL [lindex [split $message \n] 0]"
    puts $message
    exit 1
}
exit [expr {$failures ? 1 : 0}]
