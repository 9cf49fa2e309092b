# ============================================================================
# clock_spread.tcl : clock arrival spread and skew on worst paths
# ============================================================================

source scripts/signoff_timing.tcl

set corner   $::env(CHECK_CORNER)
set root     clk
set bin      5.0
set extremes 10
set worst    20
set report   $check_dir/clock_spread.rpt
set table    $check_dir/sinks.tsv

# ============================================================================
# Clock path walk
# ============================================================================

# Stage kinds
# Tree buffers carry the builder's names and the SRAM hanging buffers their
# own. Any other buffer on a clock path was put there by repair.
proc stage_kind {inst} {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm GCLK] ne "NULL"} {
        return gate
    }
    if {![regexp {^(BUFx|INVx|HB[0-9]|CKINVDCx)} $master]} {
        return logic
    }
    if {[string match clkbuf_* $name]} {
        return tree
    }
    if {[string match sram_clock_* $name]} {
        return hang
    }
    return repair
}

# Clock arrival at a pin in ps, the late (max) or early (min) one
proc arrival {pin side} {
    set found [sta::find_pin $pin]
    if {$found eq "" || $found eq "NULL"} {
        error "no timing pin $pin"
    }
    set value [get_property $found arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no clock arrival at $pin"
    }
    return $value
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc port_xy {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Stages from the port to a clock input
# Each stage is {name master kind arrival x y wire}: the driving cell, its
# output arrival in ps, its place in um and the wire length from it to the
# next input. The walk above each net is kept, since many sinks share it.
set above {}
proc stages_above {iterm} {
    global above
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "clock input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    set load_xy [pin_xy $iterm]
    if {![dict exists $above [$net getId]]} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {[llength $bterms] != 1} {
                error "clock net [$net getName] has no driver"
            }
            set bterm [lindex $bterms 0]
            set path [list [list [$bterm getName] port port 0.0 {*}[port_xy $bterm]]]
        } else {
            set inst  [$driver getInst]
            set name  [$inst getName]
            set kind  [stage_kind $inst]
            set input [$inst findITerm [expr {$kind eq "gate" ? "CLK" : "A"}]]
            if {$kind eq "logic" || $input eq "NULL"} {
                error "clock path through logic cell $name"
            }
            set path [stages_above $input]
            lappend path [list $name [[$inst getMaster] getName] $kind \
                              [arrival $name/[[$driver getMTerm] getName] max] {*}[pin_xy $driver]]
        }
        dict set above [$net getId] $path
    }
    set path [dict get $above [$net getId]]
    lassign [lindex $path end] name master kind time x y
    set wire [distance [list $x $y] $load_xy]
    return [lreplace $path end end [list $name $master $kind $time $x $y $wire]]
}

# Names in reports
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc pattern {name} {
    return [regsub -all {\[[0-9]+\]} [plain $name] {[*]}]
}

# Unit of a register: its name up to the last module instance
proc unit_of {name} {
    set parts [split [plain $name] .]
    set unit {}
    foreach part [lrange $parts 0 end-1] {
        lappend unit $part
        if {[string match u_* $part]} {
            set kept [llength $unit]
        }
    }
    if {![info exists kept]} {
        return top
    }
    return [regsub -all {\[[0-9]+\]} [join [lrange $unit 0 $kept-1] .] {[*]}]
}

# ============================================================================
# Statistics
# ============================================================================

proc mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc least {values} {
    return [tcl::mathfunc::min {*}$values]
}

proc most {values} {
    return [tcl::mathfunc::max {*}$values]
}

proc column {rows key} {
    return [lmap row $rows {dict get $row $key}]
}

proc select {rows key value} {
    set found {}
    foreach row $rows {
        if {[dict get $row $key] eq $value} {
            lappend found $row
        }
    }
    return $found
}

proc rule {channel title} {
    puts $channel ""
    puts $channel [string repeat = 100]
    puts $channel $title
    puts $channel [string repeat = 100]
}

if {[catch {
    read_design [list $corner]
    set parasitics [read_parasitics [list $corner]]
    set clocks     [read_mode func]
    if {!$::clock_tree_built} {
        error "no clock tree: an input port drives flops directly"
    }

    # ========================================================================
    # Timed with derates
    # ========================================================================

    # Clock pins
    # A register is a cell with CLK and D pins; SRAM clock pins are kept apart.
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set iterm [$inst findITerm clk]
            set kind  sram
        } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
            set iterm [$inst findITerm CLK]
            set kind  register
        } else {
            continue
        }
        if {$iterm ne "NULL"} {
            set pin "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
            lappend sinks [list $iterm $kind $pin [arrival $pin max] [arrival $pin min]]
        }
    }

    # References of the port delays
    # Port starts are launched at the reference pin of their input delay,
    # which the SDC takes at the mean arrival of each clock's registers and
    # keeps in a variable of the form {-clock NAME -reference_pin PIN}.
    set reference_pins {}
    foreach variable [info globals] {
        if {[array exists ::$variable]} {
            continue
        }
        set value [set ::$variable]
        if {[catch {llength $value} length] || $length != 4 || [lindex $value 0] ne "-clock" ||
            [lindex $value 2] ne "-reference_pin"} {
            continue
        }
        dict set reference_pins [lindex $value 1] [get_full_name [lindex $value 3]]
    }

    # Instance of a pin, or the port
    # Instance pins hold the only '/' in names, since the design's own
    # slashes were replaced when it was read.
    proc owner {name} {
        return [expr {[string first / $name] < 0 ? $name : [file dirname $name]}]
    }

    # Launch pin of a path
    proc launch_pin {start clock} {
        global reference_pins
        if {[string first / $start] < 0} {
            if {![dict exists $reference_pins $clock]} {
                error "port start $start without a reference pin of $clock"
            }
            return [dict get $reference_pins $clock]
        }
        foreach pin {CLK clk} {
            set clock [sta::find_pin [file dirname $start]/$pin]
            if {$clock ne "" && $clock ne "NULL"} {
                return [file dirname $start]/$pin
            }
        }
        error "no clock pin on the start of a path at $start"
    }

    # Worst paths
    # Path ends are read out before any other query, which can free them.
    # The CRPR credit of each path comes from the timer's own report of it,
    # where it is added to the required time for setup and taken off it for
    # hold.
    set worst_paths {}
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -path_delay $side -group_path_count $worst -endpoint_path_count 1 -sort_by_slack]
        set paths {}
        foreach end $ends {
            if {[$end target_clk_path] eq "NULL" || [get_property $end startpoint_clock] in {"" NULL}} {
                error "no launch or capture clock on the path to [get_full_name [get_property $end endpoint]]"
            }
            lappend paths [list [ps [$end slack]] [get_full_name [get_property $end startpoint]] \
                               [get_full_name [get_property $end endpoint]] \
                               [get_full_name [[$end target_clk_path] pin]] [ps [$end target_clk_delay]] \
                               [get_name [get_property $end startpoint_clock]]]
        }
        set paths [lrange [lsort -real -index 0 $paths] 0 $worst-1]
        if {[llength $paths] < $worst} {
            error "only [llength $paths] $check paths found"
        }

        set text [captured [list report_checks -path_delay $side -group_path_count $worst -endpoint_path_count 1 \
                                -sort_by_slack -format full_clock -digits 3]]
        set credits {}
        foreach block [lrange [split [string map {"Startpoint: " \x01} $text] \x01] 1 end] {
            if {![regexp {^(\S+)} $block -> block_start] || ![regexp {Endpoint: (\S+)} $block -> block_end] ||
                ![regexp {(-?[0-9.]+)\s+slack \(} $block -> block_slack]} {
                error "unparsed path report block: [string range $block 0 200]"
            }
            if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $block -> credit]} {
                lappend credits [list $block_start $block_end $block_slack $credit]
            }
        }

        set rows {}
        foreach path $paths {
            lassign $path slack start endpoint capture_pin capture launch_clock
            set credit ""
            foreach entry $credits {
                lassign $entry block_start block_end block_slack block_credit
                if {$block_start eq [owner $start] && $block_end eq [owner $endpoint] && abs($block_slack - $slack) < 0.05} {
                    set credit $block_credit
                    break
                }
            }
            if {$credit eq ""} {
                error "no CRPR line in the report of the $check path to $endpoint"
            }
            set launch_pin [launch_pin $start $launch_clock]
            lappend rows [dict create slack $slack start $start endpoint $endpoint launch_pin $launch_pin \
                              capture_pin $capture_pin launch [arrival $launch_pin $side] capture $capture \
                              credit [expr {abs($credit)}]]
        }
        dict set worst_paths $check $rows
    }

    # Path reports of the two worst paths
    set worst_text ""
    foreach {check side} {setup max hold min} {
        set path [lindex [dict get $worst_paths $check] 0]
        append worst_text [captured [list report_checks -from [dict get $path start] -to [dict get $path endpoint] \
                                         -path_delay $side -format full_clock -digits 1]]
    }

    # Skew as the timer reports it
    # report_clock_skew also takes clock gates as targets, so its setup skew
    # includes the enable paths into the gates.
    set skew_text [captured {report_clock_skew -setup -digits 1}]
    append skew_text [captured {report_clock_skew -hold -digits 1}]
    set gate_enables [get_pins -hierarchical */ENA]
    set gating_line "no clock gate"
    if {[llength $gate_enables]} {
        set gating [lindex [find_timing_paths -to $gate_enables -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
        set gating_line [format "worst clock gate enable setup slack %.1f ps at %s" [ps [$gating slack]] \
                             [get_full_name [get_property $gating endpoint]]]
    }

    # ========================================================================
    # Timed without derates
    # ========================================================================

    # The tree's own spread shows without the 5% derates, so the walk and
    # the nominal latencies are read after they are taken off.
    unset_timing_derate

    set rows {}
    set other_clocks {}
    set cause_of {}
    foreach sink $sinks {
        lassign $sink iterm kind pin late early
        set path [stages_above $iterm]
        set port [lindex $path 0 0]
        if {$port ne $root} {
            dict incr other_clocks $port
            dict set cause_of $pin "clock $port"
            continue
        }
        set gate     ""
        set gate_clk 0.0
        set gate_out 0.0
        set gate_xy  {}
        set ahead    0
        set behind   0
        set repair   {}
        set wire     0.0
        set previous 0.0
        foreach stage $path {
            lassign $stage stage_name master stage_kind time x y stage_wire
            set wire [expr {$wire + $stage_wire}]
            switch $stage_kind {
                gate {
                    set gate     [plain $stage_name]
                    set gate_clk [arrival $stage_name/CLK max]
                    set gate_out $time
                    set gate_xy  [list $x $y]
                    set behind   0
                }
                tree {
                    if {$gate eq ""} {
                        incr ahead
                    } else {
                        incr behind
                    }
                }
                repair {
                    lappend repair [plain $stage_name]
                }
            }
        }
        set nominal [arrival $pin max]
        lappend rows [dict create pin $pin kind $kind late $late early $early nominal $nominal \
                          unit [unit_of [file dirname $pin]] gate $gate \
                          gate_class [expr {$gate eq "" ? "" : [pattern $gate]}] \
                          gate_clk $gate_clk gate_out $gate_out ahead $ahead behind $behind repair $repair \
                          wire $wire gate_distance [expr {$gate eq "" ? 0.0 : [distance $gate_xy [pin_xy $iterm]]}] \
                          path $path]
    }
    set registers [select $rows kind register]
    set srams     [select $rows kind sram]
    if {![llength $registers]} {
        error "no register is clocked from $root"
    }

    # Cause of each arrival
    # Registers behind a clock gate are grouped by the gate's instance
    # pattern, free registers by their unit.
    proc cause {row} {
        if {[dict get $row kind] eq "sram"} {
            return sram
        }
        if {[dict get $row gate] ne ""} {
            return "gated [dict get $row gate_class]"
        }
        return "ungated [dict get $row unit]"
    }
    foreach row $rows {
        dict set cause_of [dict get $row pin] [cause $row]
    }

    # Sink table
    set channel [open $table w]
    puts $channel [join {pin nominal_ps late_ps early_ps cause gate levels_ahead levels_behind repair_buffers wire_um gate_distance_um} \t]
    foreach row $rows {
        puts $channel [join [list [dict get $row pin] [format %.1f [dict get $row nominal]] [format %.1f [dict get $row late]] \
            [format %.1f [dict get $row early]] [cause $row] [dict get $row gate] [dict get $row ahead] [dict get $row behind] \
            [llength [dict get $row repair]] [format %.1f [dict get $row wire]] [format %.1f [dict get $row gate_distance]]] \t]
    }
    close $channel

    # Nominal latencies of the worst paths
    dict for {check paths} $worst_paths {
        set updated {}
        foreach path $paths {
            dict set path launch_nominal  [arrival [dict get $path launch_pin] max]
            dict set path capture_nominal [arrival [dict get $path capture_pin] max]
            lappend updated $path
        }
        dict set worst_paths $check $updated
    }

    # ========================================================================
    # Report
    # ========================================================================

    set out [open $report w]
    puts $out "Clock spread of $root at $corner: $parasitics, $clocks."
    puts $out "Times are rising-edge clock arrivals in ps: nominal without derates, late and early with the"
    puts $out "SDC's 5% derates. Distances are in um."

    # Distribution
    set nominals [column $registers nominal]
    set low      [least $nominals]
    set high     [most $nominals]
    rule $out "1 Distribution of nominal arrival at [llength $registers] register clock pins"
    foreach {label values} [list nominal $nominals late [column $registers late] early [column $registers early]] {
        puts $out [format "%-8s %7.1f to %7.1f, mean %7.1f, spread %6.1f" $label \
                       [least $values] [most $values] [mean $values] [expr {[most $values] - [least $values]}]]
    }
    foreach row $srams {
        puts $out [format "SRAM     %-52s nominal %7.1f, late %7.1f, early %7.1f" [dict get $row pin] \
                       [dict get $row nominal] [dict get $row late] [dict get $row early]]
    }
    if {[dict size $other_clocks]} {
        puts $out "Registers of other clocks, left out: [dict get $other_clocks]"
    }
    puts $out ""
    puts $out [format "%-15s %8s %8s %8s  %s" "bin (ps)" all gated ungated "(# = 100 registers)"]
    set first [expr {floor($low / $bin) * $bin}]
    if {$high - $first > 100 * $bin} {
        error "arrivals from $low to $high ps do not fit the histogram"
    }
    for {set edge $first} {$edge <= $high} {set edge [expr {$edge + $bin}]} {
        set all 0
        set gated 0
        foreach row $registers {
            set time [dict get $row nominal]
            if {$time >= $edge && $time < $edge + $bin} {
                incr all
                if {[dict get $row gate] ne ""} {
                    incr gated
                }
            }
        }
        puts $out [format "%6.0f - %6.0f %8d %8d %8d  %s" $edge [expr {$edge + $bin}] $all $gated \
                       [expr {$all - $gated}] [string repeat # [expr {($all + 50) / 100}]]]
    }

    # Causes
    rule $out "2 Nominal arrival by cause"
    puts $out [format "%-66s %6s %7s %7s %7s %6s" cause sinks min mean max spread]
    set groups {}
    foreach row $registers {
        dict lappend groups [cause $row] $row
    }
    set ranked {}
    dict for {label members} $groups {
        lappend ranked [list $label [mean [column $members nominal]]]
    }
    foreach entry [lsort -real -index 1 $ranked] {
        set values [column [dict get $groups [lindex $entry 0]] nominal]
        puts $out [format "%-66s %6d %7.1f %7.1f %7.1f %6.1f" [lindex $entry 0] [llength $values] \
                       [least $values] [mean $values] [most $values] [expr {[most $values] - [least $values]}]]
    }

    # Gated branches
    # Arrival at the gates' clock pins, the gate delay, the tree behind the
    # gate, the tree levels ahead of and behind it, and the distance from
    # each gate to its registers.
    puts $out ""
    puts $out [format "%-58s %5s %6s %15s %6s %7s %6s %6s %13s" "gate pattern" gates sinks "gate CLK" \
                   "gate" "behind" "levels" "levels" "distance"]
    puts $out [format "%-58s %5s %6s %15s %6s %7s %6s %6s %13s" "" "" "" "min - max" delay "mean" ahead behind "mean - max"]
    set gate_groups {}
    foreach row $registers {
        if {[dict get $row gate] ne ""} {
            dict lappend gate_groups [dict get $row gate_class] $row
        }
    }
    dict for {label members} $gate_groups {
        set clocks [column $members gate_clk]
        set distances [column $members gate_distance]
        puts $out [format "%-58s %5d %6d %7.1f-%7.1f %6.1f %7.1f %6.1f %6.1f %6.1f-%6.1f" $label \
            [llength [lsort -unique [column $members gate]]] [llength $members] [least $clocks] [most $clocks] \
            [mean [lmap row $members {expr {[dict get $row gate_out] - [dict get $row gate_clk]}}]] \
            [mean [lmap row $members {expr {[dict get $row nominal] - [dict get $row gate_out]}}]] \
            [mean [column $members ahead]] [mean [column $members behind]] [mean $distances] [most $distances]]
    }
    set free [select $registers gate {}]
    if {[llength $free]} {
        puts $out [format "%-58s %5s %6d %15s %6s %7s %6.1f %6s" ungated - [llength $free] - - - \
                       [mean [column $free ahead]] -]
    }

    # Gate levels against arrival
    # Each gate's registers by the tree levels ahead of the gate.
    puts $out ""
    puts $out [format "%-58s %6s %6s %8s %8s %8s" "gate pattern" ahead sinks "gate CLK" "min" "max"]
    dict for {label members} $gate_groups {
        set by_levels {}
        foreach row $members {
            dict lappend by_levels [dict get $row ahead] $row
        }
        foreach levels [lsort -integer [dict keys $by_levels]] {
            set part [dict get $by_levels $levels]
            puts $out [format "%-58s %6d %6d %8.1f %8.1f %8.1f" $label $levels [llength $part] \
                           [mean [column $part gate_clk]] [least [column $part nominal]] [most [column $part nominal]]]
        }
    }

    # Repair buffers on clock paths
    set repaired {}
    foreach row $registers {
        if {[llength [dict get $row repair]]} {
            lappend repaired $row
        }
    }
    puts $out ""
    puts $out "Registers with a repair or hold buffer on their clock path: [llength $repaired]"
    foreach row [lrange $repaired 0 9] {
        puts $out "  [dict get $row pin]: [join [dict get $row repair] {, }]"
    }

    # Extreme leaves
    # Registers on one leaf share their path but for the last wire, so each
    # leaf is printed once, with its earliest or latest register.
    proc print_path {channel row} {
        puts $channel [format "%s  nominal %.1f  late %.1f  early %.1f  %s" [dict get $row pin] \
                           [dict get $row nominal] [dict get $row late] [dict get $row early] [cause $row]]
        puts $channel [format "    %-64s %-22s %-6s %7s %7s %8s %8s" stage cell kind nominal step "x, y" "wire"]
        set previous 0.0
        foreach stage [dict get $row path] {
            lassign $stage name master kind time x y wire
            puts $channel [format "    %-64s %-22s %-6s %7.1f %7.1f %8s %8.1f" [plain $name] $master $kind $time \
                               [expr {$time - $previous}] [format %.0f,%.0f $x $y] $wire]
            set previous $time
        }
        puts $channel [format "    %-64s %-22s %-6s %7.1f %7.1f" [dict get $row pin] - sink \
                           [dict get $row nominal] [expr {[dict get $row nominal] - $previous}]]
    }

    proc print_extremes {channel rows count} {
        set leaves {}
        foreach row $rows {
            set leaf [lindex [dict get $row path] end 0]
            if {[dict exists $leaves $leaf]} {
                dict incr leaves $leaf
                continue
            }
            if {[dict size $leaves] == $count} {
                break
            }
            dict set leaves $leaf 1
            print_path $channel $row
        }
        puts $channel ""
        puts $channel "Registers of these leaves within the range: [join [lmap {leaf number} $leaves {format "%s %d" [plain $leaf] $number}] {, }]"
    }

    set by_arrival [lmap pair [lsort -real -index 0 [lmap row $registers {list [dict get $row nominal] $row}]] {lindex $pair 1}]
    rule $out "3 Earliest registers on $extremes leaves"
    print_extremes $out $by_arrival $extremes
    rule $out "4 Latest registers on $extremes leaves"
    print_extremes $out [lreverse $by_arrival] $extremes
    if {[llength $srams]} {
        rule $out "5 SRAM clock pins"
        foreach row $srams {
            print_path $out $row
        }
    }

    # Skew on the worst paths
    rule $out "6 Clock skew on the $worst worst paths at $corner"
    puts $out "Skew is capture minus launch latency: timed, with derates as the check takes them (launch late and"
    puts $out "capture early for setup, the other way for hold), and nominal. The CRPR credit is given back by the"
    puts $out "check. For setup a negative skew costs slack, for hold a positive one. A port start is launched, and"
    puts $out "a port end captured, at the reference pin of its delay:"
    dict for {clock pin} $reference_pins {
        puts $out "    $clock at [plain $pin]"
    }
    set summary {}
    dict for {check paths} $worst_paths {
        puts $out ""
        puts $out [format "%-5s %7s %7s %7s %7s %7s %6s  %-46s %-46s %s" $check slack launch capture skew nominal CRPR \
                       start end "launch cause -> capture cause"]
        set skews {}
        set nominal_skews {}
        foreach path $paths {
            set skew [expr {[dict get $path capture] - [dict get $path launch]}]
            set nominal_skew [expr {[dict get $path capture_nominal] - [dict get $path launch_nominal]}]
            lappend skews $skew
            lappend nominal_skews $nominal_skew
            set launch_cause port
            if {[string first / [dict get $path start]] >= 0} {
                set launch_cause [dict get $cause_of [dict get $path launch_pin]]
            }
            set capture_cause port
            if {[string first / [dict get $path endpoint]] >= 0} {
                set capture_cause [dict get $cause_of [dict get $path capture_pin]]
            }
            puts $out [format "%-5s %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f  %-46s %-46s %s -> %s" $check [dict get $path slack] \
                           [dict get $path launch] [dict get $path capture] $skew $nominal_skew [dict get $path credit] \
                           [string range [dict get $path start] end-45 end] [string range [dict get $path endpoint] end-45 end] \
                           [string map {"gated " "" "ungated " ""} $launch_cause] [string map {"gated " "" "ungated " ""} $capture_cause]]
        }
        set sign  [expr {$check eq "setup" ? -1 : 1}]
        set costs [lmap skew $nominal_skews {expr {$sign * $skew}}]
        set line [format "%s at %s: worst slack %.1f ps; skew %.1f to %.1f ps timed, %.1f to %.1f ps nominal; nominal skew against the check on %d of %d paths, at most %.1f ps" \
                      $check $corner [dict get [lindex $paths 0] slack] [least $skews] [most $skews] \
                      [least $nominal_skews] [most $nominal_skews] \
                      [llength [lsearch -all -inline -not [lmap cost $costs {expr {$cost > 0}}] 0]] [llength $paths] \
                      [expr {max(0.0, [most $costs])}]]
        puts $out $line
        lappend summary $line
    }
    puts $out ""
    puts $out $worst_text

    rule $out "7 Clock skew by report_clock_skew"
    puts $out $skew_text
    puts $out "The setup skew above ends at a clock gate's clock pin: $gating_line."
    close $out

    # Summary
    puts [format "CLOCK SPREAD %s registers %d nominal %.1f to %.1f ps (spread %.1f), late %.1f to %.1f, early %.1f to %.1f" \
              $corner [llength $registers] $low $high [expr {$high - $low}] \
              [least [column $registers late]] [most [column $registers late]] \
              [least [column $registers early]] [most [column $registers early]]]
    foreach line $summary {
        puts "CLOCK SPREAD $line"
    }
    puts "CLOCK SPREAD $gating_line"
    puts "Report: $report"
} message]} {
    puts "CLOCK SPREAD FAIL [lindex [split $message \n] 0]"
    puts $::errorInfo
    exit 1
}
exit 0
