# ============================================================================
# check_floorplan.tcl : placed layout held to the floorplan and scan targets
# ============================================================================

source $::env(CHECK_SETTINGS)

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/$sram_master.lef

set tech     [[ord::get_db] getTech]
set failures 0

proc verdict {ok what} {
    global failures
    if {$ok} {
        puts "PASS $what"
    } else {
        puts "FAIL $what"
        incr failures
    }
}

proc um {dbu} {
    return [expr {$dbu / 1000.0}]
}

proc finish {name} {
    global failures
    if {$failures} {
        puts "$name CHECK FAIL: $failures items"
        exit 1
    }
    puts "$name CHECK PASS"
    exit 0
}

# ============================================================================
# Pin plan
# ============================================================================

# Stream pins run from the south end of the west edge, AHB-Lite, clock,
# reset and scan pins from the west end of the north edge.
set west_order  {in_data in_valid in_ready out_data out_valid out_ready}
set north_order {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata
                 ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata hclk hresetn clk rst_n
                 scan_en test_mode scan_in scan_out}

proc ports_of {names base} {
    set found {}
    foreach name $names {
        if {[regexp {^(.*?)(\[[0-9]+\])?$} $name -> stem] && $stem eq $base} {
            lappend found $name
        }
    }
    return [lsort -dictionary $found]
}

# Edge check
# shapes maps each signal pin to its first shape {layer x0 y0 x1 y1} in dbu,
# outline is the die or macro box {x0 y0 x1 y1}.
proc check_edge {shapes outline edge bases layers} {
    lassign $outline left bottom right top
    set names {}
    foreach base $bases {
        lappend names {*}[ports_of [dict keys $shapes] $base]
    }
    set wrong    {}
    set previous -1
    set order_ok 1
    foreach name $names {
        lassign [dict get $shapes $name] layer x0 y0 x1 y1
        if {$edge eq "west"} {
            set on_edge  [expr {$x0 == $left}]
            set position [expr {($y0 + $y1) / 2}]
        } else {
            set on_edge  [expr {$y1 == $top}]
            set position [expr {($x0 + $x1) / 2}]
        }
        if {!$on_edge || $layer ni $layers} {
            lappend wrong $name
        }
        if {$position <= $previous} {
            set order_ok 0
        }
        set previous $position
    }
    verdict [expr {[llength $names] > 0 && ![llength $wrong]}] \
        "[llength $names] pins on the $edge edge on [join $layers {, }][expr {[llength $wrong] ? ", not so: [lrange $wrong 0 4]" : ""}]"
    verdict $order_ok "$edge edge pins in order [join $bases {, }]"
    return $names
}

proc check_pins {shapes outline} {
    global west_order north_order west_layers north_layers
    set placed [concat \
        [check_edge $shapes $outline west $west_order $west_layers] \
        [check_edge $shapes $outline north $north_order $north_layers]]
    set stray {}
    foreach name [dict keys $shapes] {
        if {$name ni $placed} {
            lappend stray $name
        }
    }
    verdict [expr {![llength $stray]}] "no signal pins on the east or south edge or elsewhere [lrange $stray 0 4]"
}

# ============================================================================
# Abstract
# ============================================================================

# With CHECK_LEF the hand-off abstract is checked in place of a layout: its
# outline, pins, supply pins and obstructions.
if {[info exists ::env(CHECK_LEF)]} {
    read_lef $::env(CHECK_LEF)
    set master [[ord::get_db] findMaster $block]
    if {$master eq "NULL"} {
        verdict 0 "the abstract $::env(CHECK_LEF) holds the macro $block"
        finish ABSTRACT
    }

    # Outline
    # The die is the frozen core with its margin on every side.
    set width  [um [$master getWidth]]
    set height [um [$master getHeight]]
    lassign $frozen_core core_width core_height
    set die_width  [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    lassign [$master getOrigin] origin_x origin_y
    verdict [expr {[$master getType] eq "BLOCK" && $origin_x == 0 && $origin_y == 0}] \
        "macro $block of class [$master getType] at origin $origin_x $origin_y (BLOCK at 0 0)"
    verdict [expr {abs($width - $die_width) < 0.0005 && abs($height - $die_height) < 0.0005 && $height > $width}] \
        [format "outline %.3f x %.3f um (frozen core with margins %.3f x %.3f um, long edge west)" \
            $width $height $die_width $die_height]

    # Pins
    set shapes  {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    dict set supplies [$mterm getName] [$mterm getSigType] $layer 1
                } elseif {![dict exists $shapes [$mterm getName]]} {
                    dict set shapes [$mterm getName] [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    check_pins $shapes [list 0 0 [$master getWidth] [$master getHeight]]
    set supply_ok [expr {[lsort [dict keys $supplies]] eq {VDD VSS}
                         && [dict exists $supplies VDD POWER] && [dict exists $supplies VSS GROUND]}]
    foreach name [dict keys $supplies] {
        foreach type [dict keys [dict get $supplies $name]] {
            if {[lsort [dict keys [dict get $supplies $name $type]]] ne {M8 M9}} {
                set supply_ok 0
            }
        }
    }
    verdict $supply_ok "supply pins VDD (power) and VSS (ground) on M8 and M9 alone"

    # Obstructions
    # Every layer from M1 to the top signal layer is blocked over the whole
    # outline, and nothing above it, so the supply pins stay open.
    set top_level [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
    set wanted {}
    foreach layer [$tech getLayers] {
        if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top_level} {
            lappend wanted [$layer getName]
        }
    }
    set blocked {}
    set partial {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        dict set blocked $layer 1
        if {[$box xMin] > 0 || [$box yMin] > 0 || [$box xMax] < [$master getWidth] || [$box yMax] < [$master getHeight]} {
            lappend partial $layer
        }
    }
    set blocked [lsort [dict keys $blocked]]
    verdict [expr {$blocked eq [lsort $wanted]}] "obstructions on [join $blocked {, }] ([join $wanted {, }])"
    verdict [expr {![llength $partial]}] "obstructions cover the outline [lsort -unique $partial]"
    finish ABSTRACT
}

read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# ============================================================================
# Outline and utilization
# ============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set core_area   [expr {$core_width * $core_height}]
set ratio       [expr {$core_height / $core_width}]
verdict [expr {abs($ratio - $height_over_width) <= 0.03 * $height_over_width}] \
    [format "core %.2f x %.2f um, height over width %.3f (target %.2f, long edge west)" \
        $core_width $core_height $ratio $height_over_width]

set cell_area 0.0
set sram_area 0.0
set srams     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $sram_master} {
        set sram_area [expr {$sram_area + $area}]
        lappend srams $inst
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}
              && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $sram_area) / $core_area}]
verdict [expr {abs($utilization - $start_utilization) <= 0.04}] \
    [format "utilization %.1f %% of cells and SRAMs (start target %.0f %%, within 4 points after repair)" \
        [expr {100 * $utilization}] [expr {100 * $start_utilization}]]

# ============================================================================
# SRAMs
# ============================================================================

set lanes {}
foreach inst $srams {
    if {[regexp $lane_pattern [$inst getName] -> lane]} {
        dict lappend lanes $lane $inst
    } else {
        verdict 0 "SRAM [$inst getName] has a lane number"
    }
}
verdict [expr {[llength $srams] == 2 * [dict size $lanes] && [dict size $lanes] > 0}] \
    "[llength $srams] SRAMs, two for each of [dict size $lanes] lanes"
set lane_count [dict size $lanes]
verdict [expr {$lane_count == $::env(CHECK_LANES)}] "$lane_count lanes with SRAMs, $::env(CHECK_LANES) in the level"

# SRAM rows
# The first lane's pair lies on the south edge, the last lane's on the north
# edge and the others evenly between, each within an M4 track of its place.
set sram_height [[[ord::get_db] findMaster $sram_master] getHeight]
set m4_pitch    [[$tech findLayer M4] getPitch]
set previous_y -1
foreach lane [lsort -integer [dict keys $lanes]] {
    set pair [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [dict get $lanes $lane]]
    if {[llength $pair] != 2} {
        verdict 0 "lane $lane has two SRAMs"
        continue
    }
    lassign $pair west east
    lassign [$west getLocation] west_x west_y
    lassign [$east getLocation] east_x east_y
    set east_box [$east getBBox]
    verdict [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] \
        "lane $lane SRAM orientations [$west getOrient] and [$east getOrient] (MY west, R0 east: pins face each other)"
    verdict [expr {$west_x < $east_x && [$core xMax] - [$east_box xMax] < [$block getDefUnits]}] \
        "lane $lane east SRAM flush with the core's east edge, west SRAM west of it"
    verdict [expr {$west_y > $previous_y}] "lane $lane SRAMs north of the lanes below"
    set previous_y $west_y
    if {$lane_count > 1} {
        set row_y [expr {[$core yMin] + $lane * ([$core dy] - $sram_height) / ($lane_count - 1.0)}]
    } else {
        set row_y [$core yMin]
    }
    if {$lane == 0} {
        set place "on the south edge"
    } elseif {$lane == $lane_count - 1} {
        set place "on the north edge"
    } elseif {2 * $lane == $lane_count - 1} {
        set place "at mid height"
    } else {
        set place "at $lane/[expr {$lane_count - 1}] of the height"
    }
    verdict [expr {abs($west_y - $row_y) <= $m4_pitch && $east_y == $west_y}] \
        [format "lane %d SRAM pair %s, at y %.3f um, %.3f um from its place" $lane $place [um $west_y] [um [expr {$west_y - $row_y}]]]
    foreach inst $pair {
        lassign [$inst getLocation] x y
        verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}
                       && $y % 48 == 0 && $x % 1 == 0}] \
            "SRAM [$inst getName] fixed, on the manufacturing grid and on the M4 track pitch"
    }
}

# Keep-out
# No standard cell may stand within the halo of an SRAM.
set halo [expr {int($sram_halo * 1000) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach sram $srams {
        set keep [$sram getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders standard cells inside the $sram_halo um keep-out of an SRAM"

# Rows
# A row piece under the tap distance beside a macro gets no tap.
set short 0
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < $short_row} {
        incr short
    }
}
verdict [expr {$short == 0}] "$short rows shorter than $short_row um"

# ============================================================================
# Pins
# ============================================================================

set shapes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set shape {none 0 0 0 0}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            break
        }
        break
    }
    dict set shapes [$bterm getName] $shape
}
check_pins $shapes [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# ============================================================================
# Routing layers
# ============================================================================

lassign [split $signal_layers -] low_layer high_layer
set top_signal [[$tech findLayer $high_layer] getRoutingLevel]
# Signal wires are read from the DEF's NETS section, where each routed
# segment starts with its layer.
set high    {}
set def     [open $::env(CHECK_DEF)]
set in_nets 0
set net     ""
while {[gets $def line] >= 0} {
    if {[regexp {^NETS [0-9]+} $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets} {
        if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
            set net $name
        }
        if {[regexp {(?:ROUTED|NEW)\s+(M[0-9]+)} $line -> layer]
            && [[$tech findLayer $layer] getRoutingLevel] > $top_signal && $net ni $high} {
            lappend high $net
        }
    }
}
close $def
verdict [expr {$high_layer eq "M7" && ![llength $high]}] "signal routing on $signal_layers, none above [lrange $high 0 4]"

set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] in {STRIPE FOLLOWPIN RING}} {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set supply_layers [lsort [dict keys $supply_layers]]
verdict [expr {$supply_layers eq {M1 M2 M5 M6 M8 M9}}] "power straps and rails on [join $supply_layers {, }] (M1, M2, M5, M6, M8, M9)"

set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set supply_pins [[$box getTechLayer] getName] 1
            }
        }
    }
}
verdict [expr {[lsort [dict keys $supply_pins]] eq {M8 M9}}] "supply pins on [join [lsort [dict keys $supply_pins]] {, }] (M8, M9)"

# ============================================================================
# Scan chains
# ============================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock port of a flop, through clock gates, buffers and inverters.
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set next NULL
        foreach pin {CLK A} {
            if {[$cell findITerm $pin] ne "NULL"} {
                set next [[$cell findITerm $pin] getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# The cell that drives a scan input, through buffers and inverters.
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set cell [$driver getInst]
        if {[string match SDFH* [[$cell getMaster] getName]]} {
            return [list flop $cell]
        }
        if {![regexp {^(BUFx|INVx|HB[0-9])} [[$cell getMaster] getName]]} {
            return {}
        }
        set net [[$cell findITerm A] getNet]
    }
    return {}
}

set scan_flops {}
set next       {}
set heads      {}
set plain      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
        lappend scan_flops $inst
        set source [scan_source [$inst findITerm SI]]
        lassign $source kind from
        if {$kind eq "flop"} {
            dict set next [$from getName] $inst
        } elseif {$kind eq "port"} {
            dict set heads $from $inst
        } else {
            verdict 0 "scan input of [$inst getName] comes from a flop or scan_in"
        }
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL"} {
            verdict 0 "scan enable of [$inst getName] is connected"
        }
    } elseif {[$master isSequential] && [$inst findITerm D] ne "NULL" && ![$master isBlock]} {
        incr plain
    }
}
verdict [expr {[llength $scan_flops] > 0}] "[llength $scan_flops] scan flops, $plain plain flops (the reset synchronizers)"
verdict [expr {$plain == 2 * [llength $reset_ports]}] "plain flops are two for each reset port"

set chains [concat $clk_chains $hclk_chains]
set scan_ports 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[[0-9]+\]$} [$bterm getName]]} {
        incr scan_ports
    }
}
verdict [expr {[llength $chains] == $::env(CHECK_CHAINS) && $scan_ports == 2 * [llength $chains]}] \
    "[llength $chains] chains in the settings, $::env(CHECK_CHAINS) in the level, [expr {$scan_ports / 2}] scan port pairs"
set seen 0
foreach chain $chains {
    set clock [expr {$chain in $clk_chains ? "clk" : "hclk"}]
    set port  "scan_in\[$chain\]"
    if {![dict exists $heads $port]} {
        verdict 0 "chain $chain starts at $port"
        continue
    }
    set inst   [dict get $heads $port]
    set length 0
    set mixed  0
    set last   $inst
    while {$inst ne ""} {
        incr length
        if {[clock_of $inst] ne $clock} {
            incr mixed
        }
        set last $inst
        set inst [expr {[dict exists $next [$inst getName]] ? [dict get $next [$inst getName]] : ""}]
        if {$length > [llength $scan_flops]} {
            break
        }
    }
    incr seen $length
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set ends_out [expr {$out_net ne "NULL" && [driver_of $out_net] ne "NULL"
                        && [[driver_of $out_net] getInst] eq $last}]
    if {!$ends_out && $out_net ne "NULL" && [driver_of $out_net] ne "NULL"} {
        set buffer [[driver_of $out_net] getInst]
        while {[regexp {^(BUFx|INVx|HB[0-9])} [[$buffer getMaster] getName]]} {
            set buffer [[driver_of [[$buffer findITerm A] getNet]] getInst]
        }
        set ends_out [expr {$buffer eq $last}]
    }
    verdict [expr {$mixed == 0}] "chain $chain: $length flops, all on $clock"
    verdict $ends_out "chain $chain ends at scan_out\[$chain\]"

    # The last flop may not be a synchronizer's first stage: no flop of the
    # other clock may reach it through a few levels of logic.
    set first 0
    set nets  [list [[$last findITerm D] getNet]]
    for {set level 0} {$level < 5 && [llength $nets]} {incr level} {
        set following {}
        foreach net $nets {
            if {$net eq "NULL" || [driver_of $net] eq "NULL"} {
                continue
            }
            set source [[driver_of $net] getInst]
            if {[$source findITerm CLK] ne "NULL" && [[$source getMaster] isSequential]} {
                if {[clock_of $source] ne $clock} {
                    set first 1
                }
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend following [$iterm getNet]
                }
            }
        }
        set nets $following
    }
    verdict [expr {!$first}] "chain $chain does not end on a synchronizer's first stage"
}
verdict [expr {$seen == [llength $scan_flops]}] "$seen of [llength $scan_flops] scan flops lie on the [llength $chains] chains"

# ============================================================================
# Verdict
# ============================================================================

finish FLOORPLAN
