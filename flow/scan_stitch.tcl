# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

# Chain order
# A chain runs south down the west half of its strip and back north up the
# east half, row band by row band, so that it starts and ends at the north edge.
proc serpentine {entries south_first band} {
    set rows {}
    foreach entry $entries {
        lassign $entry inst x y
        dict lappend rows [expr {int($y / $band)}] $entry
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$south_first} {
        set keys [lreverse $keys]
    }
    set order {}
    set flip 0
    foreach key $keys {
        set row [lsort -real -index 1 [dict get $rows $key]]
        if {$flip} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set flip [expr {!$flip}]
    }
    return $order
}

proc chain_order {entries band} {
    set entries [lsort -real -index 1 $entries]
    set half    [expr {[llength $entries] / 2}]
    set down    [serpentine [lrange $entries 0 [expr {$half - 1}]] 0 $band]
    set up      [serpentine [lrange $entries $half end] 1 $band]
    return [concat $down $up]
}

# Chain order by clock leaf
# Once the tree is built, the flops of each leaf net follow one another, so
# that most links join flops of one leaf and need no hold buffer. The leaves
# are ordered by their centres as flops are.
proc leaf_order {entries band} {
    set leaves {}
    foreach entry $entries {
        lassign $entry inst x y
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $entry
    }
    set centres {}
    dict for {net members} $leaves {
        set x_sum 0.0
        set y_sum 0.0
        foreach member $members {
            set x_sum [expr {$x_sum + [lindex $member 1]}]
            set y_sum [expr {$y_sum + [lindex $member 2]}]
        }
        set count [llength $members]
        lappend centres [list $net [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    }
    set order {}
    foreach centre [chain_order $centres $band] {
        lappend order {*}[lsort -real -index 2 [dict get $leaves [lindex $centre 0]]]
    }
    return $order
}

# Nets
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [top_block] "scan_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[top_block] findBTerm $name]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [top_block] $name]
        $bterm connect $net
    }
    return $net
}

# Stitch
# Flops of each clock are parted into equal vertical strips, one a chain, in
# the order of the chain numbers from west to east. Stitching again replaces
# every link of the earlier chains.
proc stitch_chains {clock chains band {order_proc chain_order}} {
    global reset_ports
    set entries {}
    foreach inst [[top_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [clock_port $inst] ne $clock} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend entries [list $inst [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    set entries [lsort -real -index 1 $entries]
    set count   [llength $chains]
    set total   [llength $entries]
    set rows    {}
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last  [expr {($part + 1) * $total / $count - 1}]
        set order [$order_proc [lrange $entries $first $last] $band]
        set chain [lindex $chains $part]

        # No chain may end on a synchronizer's first stage.
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [first_stage [lindex $order $end 0] $reset_ports]} {
            incr end -1
        }
        set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]

        set previous [port_net scan_in\[$chain\]]
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }

        # The scan output leaves its tie cell for the last flop.
        set out  [[top_block] findBTerm scan_out\[$chain\]]
        set tied [$out getNet]
        $out disconnect
        $out connect $previous
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            foreach iterm [$tied getITerms] {
                if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            if {[llength [$tied getITerms]] == 0} {
                odb::dbNet_destroy $tied
            }
        }
        lappend rows [list $chain $clock [llength $order] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    }
    return $rows
}
