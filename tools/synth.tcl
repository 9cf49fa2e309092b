# ============================================================================
# synth.tcl : gatesyn synthesis of a level at the slow corner
# ============================================================================

# The level comes from the environment: the top's name, its defines and its
# functional constraints.
lassign $argv out_dir lanes
set rtl_files [lrange $argv 2 end]
set top       $env(SYNTH_TOP)
set func_sdc  $env(SYNTH_SDC)
set lib_dir   $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries
# The first file sets the units (ps), and the SRAM view (ns) comes last.
set lib_files {}
foreach vt {L SL} {
    set tag [dict get {L LVT SL SLVT} $vt]
    lappend lib_files $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
        lappend lib_files $lib_dir/asap7sc7p5t_${group}${tag}_SS_nldm_${date}.lib.gz
    }
}
lappend lib_files $lib_dir/fakeram7_64x256.lib
read_liberty $lib_files

# Cells left out
# Flops without a scan twin, latches, and the weak xp and x1p cells.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFLQNx* DHLx* DLLx* SDF* ICG*
    *x1p*_ASAP7_* *xp*_ASAP7_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers
# Registers keep their names and polarity so that the sign-off RTL check and
# the equivalence check can pair them. Constant and equal ones stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 8

# Reset bypass
# The test-mode multiplexer of each reset synchronizer stays beside it, so
# that case analysis on test_mode can cut rst_n and hresetn from the logic in
# functional mode. Merged into the logic behind it, the multiplexer spread
# paths from the reset pins that no constant could stop.
set_keep_hierarchy -in_place mdet_rst_sync

# Design
# The SRAM is not read as text: its Liberty cell makes it a black box.
foreach define $env(SYNTH_DEFINES) {
    read_rtl -define $define
}
read_rtl -top $top -parameter LANES=$lanes $rtl_files
read_sdc -read_dir /opt/signoff $func_sdc

synthesize -effort medium -stages $out_dir/stages

# Reports and netlist
report_results
report_cell_usage -flat
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
