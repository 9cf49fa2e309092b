# ============================================================================
# report_timing.tcl : setup, sorter loop and constraint reports of a stage
# ============================================================================

source flow/setup.tcl

set stage $::env(STAGE)
load_stage $stage
estimate_parasitics -placement
set report_file $report_dir/${stage}_timing.rpt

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

# Setup at SS
# Clocks are ideal before the tree, with derates and uncertainty from the SDC.
report_worst_slack -max -digits 1 > $report_file
report_tns -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file

# Sorter loop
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
    set paths [find_timing_paths -path_delay max -from $registers -to $registers -group_path_count 1]
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    puts $loop_file [format "lane %d  registers %5d  worst setup slack %8.1f ps" $lane [llength $registers] $slack]
    report_checks -path_delay max -from $registers -to $registers -digits 1 >> $loop_paths
}
close $loop_file

# Unit placement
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

# Constraint coverage
# Any unconstrained endpoint, unclocked register or loop fails the stage.
check_setup -verbose > $report_dir/${stage}_check_setup.rpt
set findings [open $report_dir/${stage}_check_setup.rpt]
set text     [string trim [read $findings]]
close $findings
if {$text ne ""} {
    error "check_setup finds unconstrained or unclocked parts:\n$text"
}
