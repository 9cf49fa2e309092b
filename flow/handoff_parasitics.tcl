# ============================================================================
# handoff_parasitics.tcl : extracted parasitics of the final layout
# ============================================================================

# The router's own extraction gives port nets up to a quarter more
# capacitance than sign-off's (ahb_haddr[0] 4.96 fF against 3.99 fF), so the
# hand-off parasitics come from OpenROAD's extractor with the kit's rules, as
# sign-off's do.

source flow/$::env(BLOCK)/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set handoff_dir  $::env(BUILD_DIR)/handoff
set work_dir     $::env(BUILD_DIR)/handoff_work
file mkdir $handoff_dir $work_dir

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/$sram_master.lef
read_def $::env(BUILD_DIR)/final/$block.def

# Cut resistances
# The platform gives them in kohm for the timer; the extractor reads ohms
# from the technology layers.
set tech   [ord::get_db_tech]
set source [open $platform_dir/setRC.tcl]
set cuts   0
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
        [$tech findLayer $layer] setResistance [expr {$kohms * 1000.0}]
        incr cuts
    }
}
close $source
if {$cuts == 0} {
    error "no cut resistances in $platform_dir/setRC.tcl"
}

# Extraction
# The kit's rules hold one RC corner, so the maximum and the minimum RC
# views are the same extraction, as in sign-off.
define_process_corner -ext_model_index 0 rcmax
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work_dir/$block.spef

# Name divider and date
# Flat names keep a '/' where synthesis kept a module (the reset
# synchronizers), so the file names '|' as its divider and every name reads
# whole. The date is the source's, so that two builds of one commit give the
# same file.
set source  [open $work_dir/$block.spef]
set target  [open $handoff_dir/${block}_rcmax.spef w]
set divided 0
while {!$divided && [gets $source line] >= 0} {
    if {$line eq "*DIVIDER /"} {
        set line "*DIVIDER |"
        set divided 1
    }
    if {[string match "*DATE *" $line]} {
        set line "*DATE \"$::env(SOURCE_DATE)\""
    }
    puts $target $line
}
fcopy $source $target
close $source
close $target
if {!$divided} {
    error "no divider line in $work_dir/$block.spef"
}
file copy -force $handoff_dir/${block}_rcmax.spef $handoff_dir/${block}_rcmin.spef
file delete $work_dir/$block.spef
