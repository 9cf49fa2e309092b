# ============================================================================
# setup.tcl : kit, libraries and design loading for every stage
# ============================================================================

source flow/$::env(BLOCK)/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set build_dir    $::env(BUILD_DIR)
set report_dir   $build_dir/reports
file mkdir $report_dir

# Kit views
# Setup is timed at SS and hold at SS and FF, with LVT and SLVT cells. The
# SRAM has a typical view only, which both corners read.
set corner_tags {slow SS fast FF}

proc read_kit {{corners slow}} {
    global lef_dir lib_dir sram_master corner_tags
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef_dir/$sram_master.lef
    set corner_flag {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set corner_flag [list -corner $corner]
        }
        set tag [dict get $corner_tags $corner]
        foreach vt {LVT SLVT} {
            read_liberty {*}$corner_flag $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
            foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
                read_liberty {*}$corner_flag $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
            }
        }
        read_liberty {*}$corner_flag $lib_dir/$sram_master.lib
    }
}

# Timing setup
# Repair may not use flops without a scan twin, latches or the weak xp cells.
proc read_timing_setup {} {
    global platform_dir func_sdc
    read_sdc $func_sdc
    source $platform_dir/setRC.tcl
    set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQNx* DHLx* DLLx* ICG* *x1p*_ASAP7_* *xp*_ASAP7_*}
}

# Stage database
# A stage loads the slow corner alone, or the corners that it names.
proc load_stage {name {corners slow}} {
    global build_dir
    read_kit $corners
    read_db $build_dir/$name.odb
    read_timing_setup
}

proc save_stage {name} {
    global build_dir
    write_db  $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# Design queries
proc top_block {} {
    return [ord::get_db_block]
}

proc macro_instances {} {
    global sram_master
    set found {}
    foreach inst [[top_block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            lappend found $inst
        }
    }
    return $found
}

# Scan twins
# A rising-edge flop DFFHQNxN maps to SDFHxN of the same threshold voltage.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size suffix]} {
        set twin [[ord::get_db] findMaster SDFHx${size}_$suffix]
        if {$twin ne "NULL"} {
            return $twin
        }
    }
    return NULL
}

# Snap to grid
proc snap {value pitch {offset 0}} {
    return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

proc snap_down {value pitch {offset 0}} {
    return [expr {floor(($value - $offset) / $pitch + 1e-6) * $pitch + $offset}]
}
