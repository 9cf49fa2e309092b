# ============================================================================
# handoff.tcl : abstract, netlist, constraints and timing models
# ============================================================================

source flow/setup.tcl

# View
# layout writes the abstract, the netlist and the functional constraints,
# shift the shift-mode constraints, and slow or fast the timing model of
# that corner in the mode that MODE names (func by default). Each runs in a
# session of its own, so that a model sees one corner alone.
set stage       $::env(STAGE)
set view        $::env(VIEW)
set mode        [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set handoff_dir $build_dir/handoff
set work_dir    $build_dir/handoff_work
file mkdir $handoff_dir $work_dir
set ::clock_tree_built 1

# Constraints
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC's helper picks from the timing that it finds when the SDC is
# read, so the parasitics are read first. The slow corner alone is loaded,
# since a session with both writes a driving cell of one corner's library.
proc load_constrained {sdc} {
    global build_dir stage handoff_dir block func_sdc
    read_kit slow
    read_db $build_dir/$stage.odb
    read_spef $handoff_dir/${block}_rcmax.spef
    set func_sdc $sdc
    read_timing_setup
}

# Model constraints
# The port drivers stay out of the models, so that only the chip's own
# drivers count.
proc write_model_sdc {source target} {
    set input  [open $source]
    set output [open $target w]
    foreach line [split [read $input] \n] {
        if {![string match "set_driving_cell *" $line]} {
            puts $output $line
        }
    }
    close $input
    close $output
}

# ============================================================================
# Abstract, netlist and constraints
# ============================================================================

if {$view eq "layout"} {
    load_constrained $func_sdc

    # Abstract
    # The writer blocks every layer in use over the whole die, M8 and M9
    # too, which would cover the supply pins. Only the signal layers stay
    # blocked.
    write_abstract_lef -bloat_occupied_layers $work_dir/$block.lef
    set source  [open $work_dir/$block.lef]
    set target  [open $handoff_dir/$block.lef w]
    set blocked {}
    set section ""
    set keep    1
    foreach line [split [string trimright [read $source] \n] \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set section obstruction
        } elseif {$section eq "obstruction" && [regexp {^\s*END\s*$} $line]} {
            set section ""
            set keep 1
        } elseif {$section eq "obstruction" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set keep [expr {$layer in $obstruction_layers}]
            if {$keep} {
                lappend blocked $layer
            }
        }
        if {$keep} {
            puts $target $line
        }
    }
    close $source
    close $target
    if {[lsort $blocked] ne [lsort $obstruction_layers]} {
        error "the abstract blocks [lsort $blocked], not every layer of $obstruction_layers"
    }

    # Cells without logic stay out of the netlist.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $handoff_dir/$block.v
    write_sdc $handoff_dir/${block}_func.sdc
    write_model_sdc $handoff_dir/${block}_func.sdc $work_dir/${block}_model.sdc
}

if {$view eq "shift"} {
    load_constrained constraints/${block}_shift.sdc
    write_sdc $handoff_dir/${block}_shift.sdc
    write_model_sdc $handoff_dir/${block}_shift.sdc $work_dir/${block}_shift_model.sdc
}

# ============================================================================
# Timing models
# ============================================================================

# Each model reads the parasitics of its RC corner from the hand-off. Shift
# models hold scan_en and test_mode at 1.
if {$view in {slow fast}} {
    set tag [dict get $corner_tags $view]
    set rc  [dict get {slow rcmax fast rcmin} $view]
    if {$mode eq "shift"} {
        set func_sdc $work_dir/${block}_shift_model.sdc
        set model    ${block}_shift_$tag
    } else {
        set func_sdc $work_dir/${block}_model.sdc
        set model    ${block}_$tag
    }
    load_stage $stage $view
    read_spef $handoff_dir/${block}_$rc.spef
    write_timing_model -library_name $model -cell_name $block $handoff_dir/$model.lib
}
