# ============================================================================
# report_timing.tcl : setup, hold, sorter loop and clock reports of a stage
# ============================================================================

source flow/setup.tcl
source flow/queries.tcl

# Stage
# Placement is timed at SS with ideal clocks. From the clock tree on both
# corners are loaded and clocks propagate; a routed stage reads its
# extracted parasitics at each corner.
set stage  $::env(STAGE)
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {[scan $stage %d] >= 5} {
    set ::clock_tree_built 1
    set corners {slow fast}
} else {
    set corners {slow}
}
load_stage $stage $corners
if {$routed} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)
    }
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
set report_file $report_dir/${stage}_timing.rpt

proc corner_flag {corner} {
    global corners
    return [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
}

# Worst slack over paths of any group
proc worst_slack {paths} {
    set worst NaN
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "NaN" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Lane registers
# Registers whose instance name carries the lane number and the unit pattern.
proc lane_registers {lane pattern} {
    global lane_pattern
    set found {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {[string match $pattern $name] && [regexp $lane_pattern $name -> number] && $number == $lane} {
            lappend found $cell
        }
    }
    return $found
}

# ============================================================================
# Setup and hold
# ============================================================================

# Setup at SS, hold at every loaded corner
set summary [open $report_dir/${stage}_summary.rpt w]
set setup_paths [find_timing_paths -path_delay max {*}[corner_flag slow] -group_path_count 1]
set setup_tns   0.0
foreach path [find_timing_paths -path_delay max {*}[corner_flag slow] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set setup_tns [expr {$setup_tns + [sta::time_sta_ui [$path slack]]}]
}
puts $summary [format "%-28s %10.1f ps" "setup WNS (slow)" [worst_slack $setup_paths]]
puts $summary [format "%-28s %10.1f ps" "setup TNS (slow)" $setup_tns]
foreach corner $corners {
    set hold_paths [find_timing_paths -path_delay min {*}[corner_flag $corner] -group_path_count 1]
    set failing    [find_timing_paths -path_delay min {*}[corner_flag $corner] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    puts $summary [format "%-28s %10.1f ps, %d ends failing" "hold WNS ($corner)" [worst_slack $hold_paths] [llength $failing]]
}

report_checks -path_delay max {*}[corner_flag slow] -group_path_count 10 -format end -digits 1 > $report_file
report_checks -path_delay max {*}[corner_flag slow] -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file
foreach corner $corners {
    report_checks -path_delay min {*}[corner_flag $corner] -group_path_count 10 -format end -digits 1 >> $report_file
    report_checks -path_delay min {*}[corner_flag $corner] -group_path_count 2 -fields {slew cap} -digits 1 >> $report_file
}

# ============================================================================
# Sorter loop
# ============================================================================

set lanes {}
foreach inst [macro_instances] {
    regexp $lane_pattern [$inst getName] -> lane
    dict set lanes $lane 1
}
set loop_file  [open $report_dir/${stage}_sorter_loop.rpt w]
set loop_paths $report_dir/${stage}_sorter_loop_paths.rpt
close [open $loop_paths w]
foreach lane [lsort -integer [dict keys $lanes]] {
    set registers [lane_registers $lane $sorter_pattern]
    if {![llength $registers]} {
        error "lane $lane has no sorter registers matching $sorter_pattern"
    }
    set line [format "lane %d  registers %5d  setup slow %7.1f ps" $lane [llength $registers] \
        [worst_slack [find_timing_paths -path_delay max {*}[corner_flag slow] -from $registers -to $registers]]]
    foreach corner $corners {
        append line [format "  hold %s %7.1f ps" $corner \
            [worst_slack [find_timing_paths -path_delay min {*}[corner_flag $corner] -from $registers -to $registers]]]
    }
    puts $loop_file $line
    puts $summary [format "%-28s %s" "sorter loop" $line]
    report_checks -path_delay max {*}[corner_flag slow] -from $registers -to $registers -digits 1 >> $loop_paths
}
close $loop_file

# ============================================================================
# Long spans
# ============================================================================

# Worst setup at SS on the paths that cross the die: dispatch and the turn
# timer to the farthest lane, lane 0's candidates to the LLR generator, the
# R file's reads to each lane, and each lane's diagonal to its squarer.
proc registers_matching {pattern {lane ""}} {
    global lane_pattern
    set found {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {![string match $pattern $name]} {
            continue
        }
        if {$lane eq "" || ([regexp $lane_pattern $name -> number] && $number == $lane)} {
            lappend found $cell
        }
    }
    return $found
}

set last_lane  [lindex [lsort -integer [dict keys $lanes]] end]
set span_paths $report_dir/${stage}_spans.rpt
set spans [list \
    "unpacker to lane $last_lane" [registers_matching u_unpack.*] [registers_matching g_lane* $last_lane] \
    "lane 0 to LLR generator"     [registers_matching g_lane* 0]  [registers_matching u_llr.*]]
foreach lane [lsort -integer [dict keys $lanes]] {
    lappend spans "R file to lane $lane" [registers_matching u_rfile.*] [registers_matching g_lane* $lane]
    lappend spans "lane $lane diagonal to squarer" [registers_matching *r_diag* $lane] [registers_matching *diag_square* $lane]
}
close [open $span_paths w]
foreach {name from to} $spans {
    if {![llength $from] || ![llength $to]} {
        error "span $name has no registers at one end"
    }
    set paths [find_timing_paths -path_delay max {*}[corner_flag slow] -from $from -to $to]
    puts $summary [format "%-28s %-32s setup slow %7.1f ps" "span" $name [worst_slack $paths]]
    set span_file [open $span_paths a]
    puts $span_file "Span: $name"
    close $span_file
    report_checks -path_delay max {*}[corner_flag slow] -from $from -to $to -fields {cap slew fanout} -digits 1 >> $span_paths
}

# ============================================================================
# Clocks
# ============================================================================

# Skew, latency and the slowest edge at any clock pin of a register, clock
# gate or SRAM.
if {[info exists ::clock_tree_built]} {
    report_clock_skew -digits 1 >> $report_file
    report_clock_latency -digits 1 >> $report_file
    set worst_slew 0.0
    set worst_pin  ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max_rise]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin  [get_full_name $pin]
        }
    }
    puts $summary [format "%-28s %10.1f ps at %s" "clock pin slew (slow)" $worst_slew $worst_pin]

    # SRAM clock lead
    # How far each SRAM's clock runs ahead of its write-stage registers, late
    # at the slow corner and early at the fast one.
    foreach inst [macro_instances] {
        set pin  [$inst findITerm clk]
        set line [format "%-28s" "SRAM clock lead"]
        foreach edge {max min} corner {slow fast} {
            if {$corner in $corners} {
                set registers [lindex [write_stage_arrival $inst $edge] 0]
                append line [format "  %s %6.1f ps" $corner [expr {$registers - [pin_arrival $pin $edge]}]]
            }
        }
        puts $summary "$line  [$inst getName]"
    }
}
# Area
# Cell area leaves out taps and fill; utilization counts cells and SRAMs
# over the core.
set cell_area  0.0
set sram_area  0.0
set cell_count 0
foreach inst [[top_block] getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set core [[top_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts $summary [format "%-28s %10d" "cells" $cell_count]
puts $summary [format "%-28s %10.1f um2" "cell area" $cell_area]
puts $summary [format "%-28s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $sram_area) / $core_area}]]
close $summary

# ============================================================================
# Unit placement
# ============================================================================

# Where the registers of each lane and shared unit lie, as the median and the
# 10 to 90 % range of their x and y.
proc spread {values} {
    set values [lsort -real $values]
    set count  [llength $values]
    return [list [lindex $values [expr {$count / 10}]] [lindex $values [expr {$count / 2}]] \
                 [lindex $values [expr {$count * 9 / 10}]]]
}

set places {}
foreach inst [[top_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $lane_pattern $name -> lane]} {
        set unit "lane $lane"
    } else {
        set unit [lindex [split [string map {/ .} $name] .] 0]
    }
    lassign [$inst getLocation] x y
    dict lappend places $unit [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
set unit_file [open $report_dir/${stage}_units.rpt w]
puts $unit_file [format "%-16s %7s  %-26s %-26s" unit flops "x 10/50/90 % (um)" "y 10/50/90 % (um)"]
foreach unit [lsort [dict keys $places]] {
    set points [dict get $places $unit]
    if {[llength $points] < 10} {
        continue
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    puts $unit_file [format "%-16s %7d  %7.1f %7.1f %7.1f    %7.1f %7.1f %7.1f" $unit [llength $points] {*}[spread $xs] {*}[spread $ys]]
}
close $unit_file

# ============================================================================
# Constraint coverage
# ============================================================================

# Any unconstrained endpoint, unclocked register or loop fails the stage.
# Once clocks propagate, the layout tool's timer also lists every input port
# that drives nothing as an unconstrained endpoint, which the sign-off timer
# does not, so those ports alone are dropped from the findings.
set unread {}
foreach bterm [[top_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
        lappend unread [$bterm getName]
    }
}
check_setup -verbose > $report_dir/${stage}_check_setup.rpt
set findings [open $report_dir/${stage}_check_setup.rpt]
set kept {}
set listed {}
set under_header 0
foreach line [split [read $findings] \n] {
    if {[regexp {^Warning: There are [0-9]+ unconstrained endpoints} $line]} {
        set under_header 1
    } elseif {$under_header && [regexp {^\s+(\S+)$} $line -> name]} {
        if {$name ni $unread} {
            lappend listed $line
        }
    } elseif {[string trim $line] ne ""} {
        set under_header 0
        lappend kept $line
    }
}
close $findings
if {[llength $listed]} {
    set kept [concat [list "Unconstrained endpoints:"] $listed $kept]
}
if {[llength $kept]} {
    error "check_setup finds unconstrained or unclocked parts:\n[join $kept \n]"
}
