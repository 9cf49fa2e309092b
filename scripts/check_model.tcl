# ============================================================================
# check_model.tcl : timing models against the flat final layout
# ============================================================================

set side      $::env(CHECK_SIDE)
set corner    $::env(CHECK_CORNER)
set check_dir $::env(CHECK_DIR)
set figures   $::env(CHECK_FIGURES)
file mkdir $check_dir [file dirname $figures]

# Mode
# A shift model is checked under the shift constraints, and its scan ports
# must be timed on both sides, since a mode that leaves them untimed would
# otherwise compare nothing.
set mode  [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set check [expr {$mode eq "func" ? "model_$corner" : "model_${mode}_$corner"}]
set timed [expr {[info exists ::env(CHECK_TIMED)] ? $::env(CHECK_TIMED) : {}}]

# Tolerances in ps
# A model may be optimistic by no more than the error of its tables, which
# are interpolated at the port slew and load a pin with a lumped capacitance
# where the layout has the port net's parasitics (under 2 ps at either
# corner). It may be pessimistic by more, because the router's timer, which
# writes the model, reads the kit's state-dependent arcs of complex cells
# differently from sign-off's timer: AO332x1 A2 to Y takes 18.7 ps there
# against 32.3 ps at SS, which puts a few ports up to 14 ps on the safe side.
# Insertion delay is held both ways to the first bound.
set optimistic_limit  3.0
set pessimistic_limit 15.0

# ============================================================================
# Constraints
# ============================================================================

# Measuring constraints
# The hand-off SDC is read with every port delay set to 0 against the clock
# port, so that slack gives the port's own setup, hold and clock-to-output.
# Uncertainty is left out on both sides, since the chip adds its own. The
# resets' max delay ignores clock latency, which no Liberty arc can hold, so
# both sides time them as setup to their clock. The model's delay arcs hold
# no derate and take the block's 5% as any cell does, while its checks hold
# the derates already, the SRAM's own too.
proc measuring_sdc {source target side} {
    set ports {}
    set kept  {}
    set input [open $source]
    set text  [string map [list "\\\n" " "] [read $input]]
    close $input
    foreach line [split $text \n] {
        set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
        if {$command in {set_input_delay set_output_delay}} {
            if {![regexp {\-clock \[get_clocks \x7b([^\x7d]+)\x7d\]} $line -> clock]
                || ![regexp {\[get_ports \x7b([^\x7d]+)\x7d\]\s*$} $line -> port]} {
                error "unparsed port delay: $line"
            }
            set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
            if {[dict exists $ports $port] && [dict get $ports $port] ne [list $direction $clock]} {
                error "port $port has delays against two clocks"
            }
            dict set ports $port [list $direction $clock]
        } elseif {$command in {current_design set_clock_uncertainty set_max_delay}} {
            continue
        } elseif {$command eq "set_timing_derate" && $side eq "model" && [regexp {\[get_} $line]} {
            continue
        } else {
            lappend kept $line
        }
    }
    if {![dict size $ports]} {
        error "no port delays in $source"
    }
    dict for {port entry} $ports {
        lassign $entry direction clock
        lappend kept "set_${direction}_delay 0 -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
    }
    set output [open $target w]
    puts $output [join $kept \n]
    close $output
    return $ports
}

# ============================================================================
# Figures
# ============================================================================

# Worst slack of the paths from or to a port, or none
proc slack {port direction side} {
    set point [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst none
    foreach end [find_timing_paths $point [get_ports $port] -path_delay $side -group_path_count 1] {
        set value [get_property $end slack]
        if {$worst eq "none" || $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

# Port figures in ps
# Inputs: setup and hold needed at the port. Outputs: latest and earliest
# clock-to-output.
proc port_figures {ports} {
    set found {}
    dict for {port entry} $ports {
        lassign $entry direction clock
        set period [get_property [get_clocks $clock] period]
        set late   [slack $port $direction max]
        set early  [slack $port $direction min]
        if {$direction eq "input"} {
            dict set found setup $port [expr {$late eq "none" ? "none" : $period - $late}]
            dict set found hold  $port [expr {$early eq "none" ? "none" : -$early}]
        } else {
            dict set found output_max $port [expr {$late eq "none" ? "none" : $period - $late}]
            dict set found output_min $port [expr {$early eq "none" ? "none" : $early}]
        }
    }
    return $found
}

# Clock latency of rising edges, earliest and latest
proc clock_latency {clock} {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $text -> low high]} {
        error "no latency of $clock in:\n$text"
    }
    return [list $low $high]
}

proc clocks_of {ports} {
    return [lsort -unique [lmap entry [dict values $ports] {lindex $entry 1}]]
}

proc write_figures {found file} {
    set output [open $file.new w]
    dict for {figure values} $found {
        dict for {name value} $values {
            puts $output "$figure\t$name\t$value"
        }
    }
    close $output
    file rename -force $file.new $file
}

# ============================================================================
# Flat layout
# ============================================================================

if {$side eq "layout"} {
    source scripts/signoff_timing.tcl
    if {[catch {
        read_design [list $corner]
        set parasitics [read_parasitics [list $corner]]
        set ports [measuring_sdc $::env(CHECK_SDC) $check_dir/layout_$check.sdc layout]
        set ::clock_tree_built 1
        read_sdc $check_dir/layout_$check.sdc
        set found [port_figures $ports]

        # Insertion delay
        # Taken without derates, as the model's clock tree paths are.
        set_timing_derate -early 1.0
        set_timing_derate -late  1.0
        foreach clock [clocks_of $ports] {
            lassign [clock_latency $clock] low high
            dict set found latency_min $clock $low
            dict set found latency_max $clock $high
        }

        write_figures $found $figures
        puts "layout figures at $corner: $parasitics, [dict size $ports] ports"
    } message]} {
        puts "CHECK $check FAIL [lindex [split $message \n] 0]"
        puts $message
        exit 1
    }
    exit 0
}

# ============================================================================
# Model
# ============================================================================

# Liberty table of a clock tree path, as {slews values}
proc tree_path {text clock kind} {
    set start [string first "pin(\"$clock\")" $text]
    set end   [string first "    pin(" $text [expr {$start + 1}]]
    set group [string range $text $start $end]
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \x7b\s*values\("([^"]+)"\)}]
    if {$start < 0 || ![regexp $pattern $group -> template values]} {
        error "no ${kind}_clock_tree_path on pin $clock"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \x7b\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
        error "no slew index in template $template"
    }
    return [list [split $index ,] [split $values ,]]
}

proc interpolate {table x} {
    lassign $table index values
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Verilog ports of the model's pins, buses whole
proc wrapper_ports {pins} {
    set widths {}
    set order  {}
    foreach {name direction} $pins {
        regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base bit
        if {![dict exists $widths $base]} {
            lappend order $base $direction
            dict set widths $base -1
        }
        if {$bit ne ""} {
            dict set widths $base [expr {max([dict get $widths $base], $bit)}]
        }
    }
    set names        {}
    set declarations {}
    set connections  {}
    foreach {base direction} $order {
        set width [dict get $widths $base]
        lappend names $base
        lappend declarations "  $direction [expr {$width >= 0 ? "\[$width:0\] " : ""}]$base;"
        lappend connections ".$base\($base\)"
    }
    return [list $names $declarations $connections]
}

# Parasitics view
# Every line below the header must equal sign-off's extraction of the corner.
proc same_parasitics {handoff signoff} {
    set files {}
    foreach name [list $handoff $signoff] {
        set file [open $name]
        while {[gets $file line] >= 0 && ![string match {\*DESIGN_FLOW*} $line]} {}
        if {[eof $file]} {
            error "no header end in $name"
        }
        lappend files $file
    }
    lassign $files first second
    set same 1
    while {$same && ![eof $first]} {
        set same [expr {[read $first 4000000] eq [read $second 4000000]}]
    }
    set same [expr {$same && [eof $second]}]
    close $first
    close $second
    return $same
}

if {[catch {
    set model $::env(CHECK_MODEL)
    if {![file exists $figures]} {
        error "no layout figures at $corner: $figures"
    }
    set spef $::env(CHECK_PARASITICS)/$corner.spef
    if {![same_parasitics $::env(CHECK_HANDOFF_SPEF) $spef]} {
        error "the hand-off parasitics $::env(CHECK_HANDOFF_SPEF) differ from sign-off's $spef"
    }
    puts "parasitics $::env(CHECK_HANDOFF_SPEF) equal sign-off's $spef below the header"

    read_liberty $::env(CHECK_DRIVER_LIB)
    read_liberty $model
    set cells [get_lib_cells -quiet */$::env(BLOCK)]
    if {[llength $cells] != 1} {
        error "the model $model holds no cell $::env(BLOCK)"
    }

    # Wrapper
    # One instance of the model, with every pin on a port of the same name.
    set pins {}
    foreach pin [get_lib_pins -of_objects $cells] {
        set direction [get_property $pin direction]
        if {$direction in {input output}} {
            lappend pins [get_name $pin] $direction
        }
    }
    lassign [wrapper_ports $pins] names declarations connections
    set wrapper $check_dir/wrapper_$check.v
    set output [open $wrapper w]
    puts $output "module wrapper ([join $names {, }]);"
    puts $output [join $declarations \n]
    puts $output "  $::env(BLOCK) u_model ([join $connections {, }]);"
    puts $output "endmodule"
    close $output
    read_verilog $wrapper
    link_design wrapper

    set ports [measuring_sdc $::env(CHECK_SDC) $check_dir/$check.sdc model]
    read_sdc $check_dir/$check.sdc
    set found [port_figures $ports]

    # Insertion delay
    # The clock tree paths start at the model's clock pin, so the port
    # driver's delay to that pin comes on top, as it does in the layout.
    set_timing_derate -early 1.0
    set_timing_derate -late  1.0
    set file [open $model]
    set text [read $file]
    close $file
    foreach clock [clocks_of $ports] {
        set slew [get_property [get_pins u_model/$clock] slew_max_rise]
        lassign [clock_latency $clock] low high
        dict set found latency_min $clock [expr {$low + [interpolate [tree_path $text $clock min] $slew]}]
        dict set found latency_max $clock [expr {$high + [interpolate [tree_path $text $clock max] $slew]}]
    }
    write_figures $found $check_dir/$check.tsv

    # ========================================================================
    # Comparison
    # ========================================================================

    set layout {}
    set file [open $figures]
    foreach line [split [string trim [read $file]] \n] {
        lassign [split $line \t] figure name value
        dict set layout $figure $name $value
    }
    close $file

    # Optimism is the model's error in the chip's favour: a smaller setup,
    # hold or latest output time, or a larger earliest output time.
    set failed      {}
    set summary     {}
    set optimistic  0
    set pessimistic 0
    set missing     0
    puts [format "%-11s %5s %17s %22s %22s" figure ports "layout (ps)" "most optimistic (ps)" "most pessimistic (ps)"]
    foreach figure {setup hold output_max output_min latency_min latency_max} {
        if {![dict exists $layout $figure] || ![dict exists $found $figure]} {
            error "no $figure figures on one side"
        }
        set sign   [expr {$figure eq "output_min" ? 1 : -1}]
        set limit  [expr {[string match latency* $figure] ? $optimistic_limit : $pessimistic_limit}]
        set count  0
        set values {}
        set most   {}
        set least  {}
        dict for {name flat} [dict get $layout $figure] {
            if {![dict exists $found $figure $name]} {
                lappend failed [list 1e9 "$figure $name: not in the model"]
                incr missing
                continue
            }
            set modelled [dict get $found $figure $name]
            if {$flat eq "none" || $modelled eq "none"} {
                if {$flat ne $modelled} {
                    lappend failed [list 1e9 "$figure $name: layout $flat, model $modelled"]
                    incr missing
                } elseif {[regsub {\[[0-9]+\]$} $name {}] in $timed} {
                    lappend failed [list 1e9 "$figure $name: not timed on either side"]
                    incr missing
                }
                continue
            }
            incr count
            lappend values $flat
            set optimism [expr {$sign * ($modelled - $flat)}]
            if {$most eq "" || $optimism > [lindex $most 0]} {
                set most [list $optimism $name]
            }
            if {$least eq "" || $optimism < [lindex $least 0]} {
                set least [list $optimism $name]
            }
            if {$optimism > $optimistic_limit} {
                lappend failed [list $optimism [format "%s %s: layout %.1f, model %.1f ps, %.1f ps optimistic" $figure $name $flat $modelled $optimism]]
                incr optimistic
            } elseif {-$optimism > $limit} {
                lappend failed [list [expr {-$optimism}] [format "%s %s: layout %.1f, model %.1f ps, %.1f ps pessimistic" $figure $name $flat $modelled [expr {-$optimism}]]]
                incr pessimistic
            }
        }
        if {!$count} {
            error "no timed $figure figures"
        }
        puts [format "%-11s %5d %8.1f %8.1f %+8.2f %-13s %+8.2f %-13s" $figure $count \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [lindex $most 0] [lindex $most 1] [expr {-[lindex $least 0]}] [lindex $least 1]]
        lappend summary [format "%s %+.1f/%+.1f" $figure [lindex $most 0] [expr {-[lindex $least 0]}]]
    }
    foreach base $timed {
        set present 0
        dict for {figure values} $layout {
            foreach port [dict keys $values] {
                if {[regsub {\[[0-9]+\]$} $port {}] eq $base} {
                    set present 1
                }
            }
        }
        if {!$present} {
            error "no port $base among the layout figures"
        }
    }
    set failed [lsort -decreasing -real -index 0 $failed]
    foreach entry [lrange $failed 0 19] {
        puts "  [lindex $entry 1]"
    }
    if {[llength $failed]} {
        puts "CHECK $check FAIL [llength $failed] figures: $optimistic optimistic by more than $optimistic_limit ps,\
              $pessimistic pessimistic by more than $pessimistic_limit ps, $missing missing; worst [lindex $failed 0 1]"
        exit 1
    }
    puts "CHECK $check PASS optimistic/pessimistic worst in ps: [join $summary {, }]"
} message]} {
    puts "CHECK $check FAIL [lindex [split $message \n] 0]"
    puts $message
    exit 1
}
exit 0
