# ============================================================================
# vt_share.tcl : threshold-voltage mix of a netlist
# ============================================================================

lassign $argv netlist limit
if {$limit eq ""} {
    set limit 0.25
}

# Count
# Cells of a Verilog netlist or of a DEF's components are counted by the
# kit's Vt suffix; SRAM macros have none. Taps, fillers and decaps carry no
# logic and are not counted.
set file [open $netlist]
set counts [dict create L 0 SL 0 R 0 SRAM 0]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(?:-\s+\S+\s+)?([A-Za-z0-9]+)_ASAP7_75t_(L|SL|R|SRAM)\s} $line -> cell vt]
        && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        dict incr counts $vt
    }
}
close $file

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "FAIL no kit cells found in $netlist"
    exit 1
}
dict for {vt count} $counts {
    puts [format "%-5s %8d  %6.2f %%" $vt $count [expr {100.0 * $count / $total}]]
}
set share [expr {double([dict get $counts SL]) / $total}]
if {$share > $limit} {
    puts [format "FAIL SLVT share %.2f %% is over the %.0f %% limit" [expr {100 * $share}] [expr {100 * $limit}]]
    exit 1
}
puts [format "PASS SLVT share %.2f %% (limit %.0f %%)" [expr {100 * $share}] [expr {100 * $limit}]]
