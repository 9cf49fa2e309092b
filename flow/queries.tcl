# ============================================================================
# queries.tcl : netlist queries on clocks, flops and synchronizers
# ============================================================================

proc is_buffer {inst} {
    return [regexp {^(BUFx|INVx|HB[0-9]|CKINVDCx)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && [$inst findITerm D] ne "NULL"}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock of a flop
# Follows the clock pin back through clock gates and buffers to its port.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# Data source of a flop
# The flop or input port behind its D pin, through buffers and inverters.
proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        if {[is_flop $source]} {
            return [list flop $source]
        }
        if {![is_buffer $source]} {
            break
        }
        set net [[$source findITerm A] getNet]
    }
    return {}
}

# Reset synchronizers
# The two flops behind each asynchronous reset port: the first takes the
# port, the second takes the first.
proc reset_sync_flops {ports} {
    set first {}
    set flops {}
    foreach inst [[top_block] getInsts] {
        if {[is_flop $inst]} {
            lappend flops $inst
            lassign [data_source $inst] kind source
            if {$kind eq "port" && $source in $ports} {
                lappend first $inst
            }
        }
    }
    set found $first
    foreach inst $flops {
        lassign [data_source $inst] kind source
        if {$kind eq "flop" && $source in $first} {
            lappend found $inst
        }
    }
    return $found
}

# Data cone of a flop
# The flops and input ports that reach its D pin through at most a few
# levels of logic.
proc data_cone {inst {levels 4}} {
    set found {}
    set nets  [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level <= $levels && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    lappend found [list port [$bterm getName]]
                }
            }
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            if {[is_flop $source]} {
                lappend found [list flop $source]
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

# Synchronizer first stage
# A flop that takes data from a flop of another clock or from an
# asynchronous input port.
proc first_stage {inst ports} {
    set clock [clock_port $inst]
    foreach entry [data_cone $inst] {
        lassign $entry kind source
        if {$kind eq "port" && $source in $ports} {
            return 1
        }
        if {$kind eq "flop" && [clock_port $source] ne $clock} {
            return 1
        }
    }
    return 0
}

# Unit members
# The registers of each unit, by name, and the logic whose every path ends at
# that unit's registers; logic shared with other units is left out.
proc unit_members {units} {
    set owner {}
    set members {}
    foreach unit $units {
        dict set members $unit {}
    }
    set waiting {}
    foreach inst [[top_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        set unit [lindex [split [string map {/ .} [$inst getName]] .] 0]
        if {$unit ni $units} {
            set unit ""
        }
        dict set owner $inst $unit
        if {$unit ne ""} {
            dict lappend members $unit $inst
        }
        lappend waiting [list $inst $unit]
    }

    # Walk back from every register through the logic before it.
    while {[llength $waiting]} {
        set next {}
        foreach entry $waiting {
            lassign $entry inst unit
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                    continue
                }
                set driver [driver_of $net]
                if {$driver eq "NULL"} {
                    continue
                }
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$master isSequential] || [$master isBlock]} {
                    continue
                }
                if {![dict exists $owner $source]} {
                    dict set owner $source $unit
                    lappend next [list $source $unit]
                } elseif {[dict get $owner $source] ne $unit && [dict get $owner $source] ne "-"} {
                    dict set owner $source -
                    lappend next [list $source -]
                }
            }
        }
        set waiting $next
    }

    dict for {inst unit} $owner {
        if {$unit in $units && ![[$inst getMaster] isSequential]} {
            dict lappend members $unit $inst
        }
    }
    return $members
}

# Supply pins
# Every supply pin of every cell and macro is on a supply net.
proc check_supplies {} {
    set open {}
    foreach inst [[top_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
}

# Macro placement
# Every macro lies fixed inside the core, on the manufacturing grid, and
# overlaps no other macro.
proc check_macros {} {
    set core  [[top_block] getCoreArea]
    set grid  [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    foreach inst [[top_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box  [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                error "macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# ============================================================================
# Timing queries
# ============================================================================

# Clock arrival at a pin, the latest or the earliest over the loaded corners
proc pin_arrival {iterm {edge max}} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_${edge}_rise]
}

proc iterm_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# Write-stage registers
# The mean clock arrival of the registers at the start of every path into
# an SRAM's inputs, and their count.
proc write_stage_arrival {inst {edge max}} {
    set cell   [get_cells [$inst getName]]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin name] ne "clk"} {
            lappend inputs $pin
        }
    }
    set total 0.0
    set count 0
    foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
        set register [sta::sta_to_db_inst $start]
        if {![is_flop $register]} {
            continue
        }
        set total [expr {$total + [pin_arrival [$register findITerm CLK] $edge]}]
        incr count
    }
    return [list [expr {$total / $count}] $count]
}
