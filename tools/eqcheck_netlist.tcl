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

write_verilog -remove_cells [list $tap_master] $::env(EQ_NETLIST)
