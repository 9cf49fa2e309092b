# ============================================================================
# handoff.tcl : abstract, netlist, constraints and timing models
# ============================================================================

source flow/setup.tcl

# View
# layout writes the abstract, the netlist and the functional constraints,
# shift the shift-mode constraints, and slow or fast the timing model of
# that corner. Each runs in a session of its own, so that a model sees one
# corner alone.
set stage       $::env(STAGE)
set view        $::env(VIEW)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
set ::clock_tree_built 1

# ============================================================================
# Abstract, netlist and constraints
# ============================================================================

if {$view eq "layout"} {
    load_stage $stage

    # Cells without logic stay out of the netlist.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$block.lef
    write_verilog -remove_cells $physical $handoff_dir/$block.v
    write_sdc $handoff_dir/${block}_func.sdc

    # Model constraints
    # The models are written without the port drivers, which the model would
    # otherwise count into every arc; the user's own drivers take their place.
    set source [open $handoff_dir/${block}_func.sdc]
    set target [open $handoff_dir/${block}_model.sdc w]
    foreach line [split [read $source] \n] {
        if {![string match "set_driving_cell *" $line]} {
            puts $target $line
        }
    }
    close $source
    close $target
}

if {$view eq "shift"} {
    set func_sdc constraints/${block}_shift.sdc
    load_stage $stage
    write_sdc $handoff_dir/${block}_shift.sdc
}

# ============================================================================
# Timing models
# ============================================================================

if {$view in {slow fast}} {
    set tag [dict get $corner_tags $view]
    set func_sdc $handoff_dir/${block}_model.sdc
    load_stage $stage $view
    read_spef $build_dir/$stage.spef
    write_timing_model -library_name ${block}_$tag -cell_name $block $handoff_dir/${block}_$tag.lib
}
