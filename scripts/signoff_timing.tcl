# ============================================================================
# signoff_timing.tcl : layout, corners and parasitics for own timing checks
# ============================================================================

set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir    $::env(FLOW_HOME)/platforms/asap7/lef
set check_dir  $::env(CHECK_DIR)
set sram_lib   $lib_dir/fakeram7_64x256.lib
file mkdir $check_dir

# Clock gate views
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# which scan shift does by case analysis, so the gated trees would go
# untimed. Run-time copies of the sequential libraries drop that condition.
proc sequential_copy {corner vt} {
    global lib_dir check_dir
    set source $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set copy   $check_dir/liberty/[file tail $source]
    file mkdir [file dirname $copy]
    set input  [open $source]
    set output [open $copy w]
    while {[gets $input line] >= 0} {
        if {![regexp {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $line]} {
            puts $output $line
        }
    }
    close $input
    close $output
    return $copy
}

# Design
# Each corner reads the LVT and SLVT cells that synthesis and repair use;
# the SRAM has a typical view only, which every corner takes, with the
# SDC's derate.
proc read_design {corners} {
    global lib_dir lef_dir sram_lib
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt {LVT SLVT} {
            read_liberty -corner $corner [sequential_copy $corner $vt]
            foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
            }
        }
        read_liberty -corner $corner $sram_lib
    }
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeram7_64x256.lef
    read_def $::env(CHECK_DEF)

    # Names from kept modules
    # The reset synchronizers stay modules through synthesis, so some flat
    # names hold a '/', which the timer takes for a hierarchy divider and
    # cannot find. They take a '.' here and in the parasitics.
    set block [ord::get_db_block]
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[string first / [$object getName]] >= 0} {
            $object rename [string map {/ .} [$object getName]]
        }
    }
}

# Parasitics
# CHECK_PARASITICS names a folder of CORNER.spef files, one SPEF for every
# corner, or "estimate" for a placed layout.
proc read_parasitics {corners} {
    global check_dir
    set source $::env(CHECK_PARASITICS)
    if {$source eq "estimate"} {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        estimate_parasitics -placement
        return "placement estimate"
    }
    foreach corner $corners {
        set spef [expr {[file isdirectory $source] ? "$source/$corner.spef" : $source}]
        if {![file exists $spef]} {
            error "no parasitics for corner $corner: $spef"
        }
        set renamed $check_dir/parasitics_$corner.spef
        exec sed {1,/^\*\(NAME_MAP\|PORTS\|D_NET\)/!s#/#.#g} $spef > $renamed
        read_spef -corner $corner $renamed
        file delete $renamed
    }

    # Coverage
    # Drivers without parasitics are allowed only where nothing loads them,
    # as on unused SRAM outputs and adder carries.
    set loaded {}
    set text [captured {report_parasitic_annotation -report_unannotated}]
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin in {"" NULL}} {
            error "unreadable annotation report line: $line"
        }
        set net [get_nets -of_objects $pin]
        if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend loaded $name
        }
    }
    if {[llength $loaded]} {
        error "[llength $loaded] loaded nets have no parasitics, such as [lrange $loaded 0 4]"
    }
    return "parasitics from $source"
}

# Clock tree
# A tree is built when no input port drives a flop or clock gate directly.
proc tree_built {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
                return 0
            }
        }
    }
    return 1
}

# Mode constraints
# CHECK_CONSTRAINTS lists the level's constraint files, one of them named
# after each mode. CHECK_SDC may name another file for the mode; clocks are
# propagated once the tree is built.
proc mode_sdc {mode} {
    set files [lsearch -all -inline -glob $::env(CHECK_CONSTRAINTS) *_$mode.sdc]
    if {[llength $files] != 1} {
        error "no single $mode mode file among the constraints $::env(CHECK_CONSTRAINTS)"
    }
    return [lindex $files 0]
}

proc read_mode {mode} {
    set ::clock_tree_built [tree_built]
    if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
        read_sdc $::env(CHECK_SDC)
    } else {
        read_sdc [mode_sdc $mode]
    }
    return [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
}

# Report text
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

# Time in ps
proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}
