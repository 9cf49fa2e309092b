# ============================================================================
# check_sdc.tcl : hand-off constraints that stand alone
# ============================================================================

# Each file given as MODE=FILE is run in an interpreter that knows only SDC
# commands and object queries, with no variables, so a sourced file, a
# variable, an expression or a helper procedure stops it. Arguments and
# comments may name no file of this machine, and each mode must hold both
# clocks with plain periods and its own scan state.

set commands {
    current_design create_clock create_generated_clock set_clock_uncertainty
    set_clock_latency set_clock_transition set_propagated_clock set_clock_groups
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_case_analysis set_disable_timing set_timing_derate
    set_driving_cell set_input_transition set_load set_max_transition
    set_max_capacitance set_max_fanout set_units group_path
    get_ports get_pins get_clocks get_nets get_cells get_lib_cells
    all_inputs all_outputs all_clocks all_registers list
}

# Scan state of each mode: the value of scan_en and test_mode
set scan_states {func 0 shift 1}
set clocks      {clk hclk}

set failures 0
proc verdict {ok what} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $what"
    if {!$ok} {
        incr failures
    }
}

proc record {name args} {
    global calls
    lappend calls [list $name {*}$args]
    return [list $name {*}$args]
}

foreach entry $argv {
    if {![regexp {^(\w+)=(.+)$} $entry -> mode file]} {
        verdict 0 "argument $entry names MODE=FILE"
        continue
    }
    if {![file exists $file]} {
        verdict 0 "$mode constraints $file exist"
        continue
    }
    set handle [open $file]
    set text   [read $handle]
    close $handle

    # Interpreter with SDC commands alone
    set calls  {}
    set runner [interp create -safe]
    foreach command [$runner eval {info commands}] {
        $runner hide $command
    }
    foreach command $commands {
        $runner alias $command record $command
    }
    foreach variable [$runner invokehidden info globals] {
        $runner invokehidden unset $variable
    }
    set failed [catch {$runner eval $text} message]
    interp delete $runner
    verdict [expr {!$failed}] "$mode: [file tail $file] runs on SDC commands alone, with no variable or sourced file[expr {$failed ? " ($message)" : ""}]"

    # Paths of this machine
    # Absolute paths, and relative ones to a script, constraint or view file.
    set paths {}
    foreach {whole path} [regexp -all -inline {(?:^|[\s\x7b\["])(/[A-Za-z][^\s\x7d\]"]*)} $text] {
        lappend paths $path
    }
    lappend paths {*}[regexp -all -inline {[\w.-]*/[\w./-]*\.(?:tcl|sdc|lib|lef|v|spef|gz)\M} $text]
    set paths [lsort -unique $paths]
    verdict [expr {![llength $paths]}] "$mode: no file or folder named [lrange $paths 0 4]"

    # Clocks and scan state
    set found {}
    set state {}
    foreach call $calls {
        set name [lindex $call 0]
        if {$name eq "create_clock"} {
            set options [lrange $call 1 end]
            set clock   [lindex $options [expr {[lsearch -exact $options -name] + 1}]]
            set period  [lindex $options [expr {[lsearch -exact $options -period] + 1}]]
            if {[string is double -strict $period]} {
                dict set found $clock $period
            }
        } elseif {$name eq "set_case_analysis"} {
            lassign [lrange $call 1 end] value object
            dict set state [lindex $object end] $value
        }
    }
    verdict [expr {[lsort [dict keys $found]] eq [lsort $clocks]}] \
        "$mode: clocks [join [lmap {clock period} $found {format "%s %s ps" $clock $period}] {, }] ([join $clocks {, }])"
    set wanted [dict get $scan_states $mode]
    verdict [expr {[dict exists $state scan_en] && [dict get $state scan_en] == $wanted
                   && [dict exists $state test_mode] && [dict get $state test_mode] == $wanted}] \
        "$mode: scan_en and test_mode held at $wanted"
}

if {$failures || ![llength $argv]} {
    puts "CHECK sdc FAIL $failures items"
    exit 1
}
puts "CHECK sdc PASS [llength $argv] files stand alone"
exit 0
