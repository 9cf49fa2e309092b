# ============================================================================
# signoff_netlist.tcl : logical netlist of a placed or routed layout
# ============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL SRAM} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_64x256.lef
read_def $::env(CHECK_DEF)

# Physical cells
# Taps, fill and decap cells have supply pins alone and leave the netlist.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $physical [$master getName]]} {
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        dict set physical [$master getName] 1
    }
}

write_verilog -remove_cells [dict keys $physical] $::env(CHECK_NETLIST)
puts "netlist $::env(CHECK_NETLIST) without [join [lsort [dict keys $physical]] {, }]"
