# ============================================================================
# eqcheck_netlist.tcl : netlist of a layout stage for the equivalence check
# ============================================================================

source flow/setup.tcl

load_stage $::env(STAGE)

# Scan outputs
# The reference has no scan chains, so the scan outputs leave the netlist.
foreach bterm [[top_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        set net [$bterm getNet]
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# Cells without logic
# Taps, and from routing on fillers and decaps, have no Liberty function.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(EQ_NETLIST)
