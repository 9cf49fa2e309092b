# ============================================================================
# signoff_utilization.tcl : core utilization after the scan swap and placed
# ============================================================================

# Utilization counts standard cells and SRAMs over the core; taps, fill and
# decap cells are left out, as when the outline was sized. The start target
# is the level's own setting.
source $::env(CHECK_SETTINGS)
set start_target $start_utilization
set tolerance    0.01

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL SRAM} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_64x256.lef

proc physical {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

# Areas of one layout
proc utilization {def} {
    read_def $def
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set cells 0.0
    set srams 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area   [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set srams [expr {$srams + $area}]
        } elseif {![physical $master]} {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    odb::dbChip_destroy [[ord::get_db] getChip]
    set share [expr {$core_area > 0 ? ($cells + $srams) / $core_area : 0.0}]
    puts [format "%-44s %7d cells %10.1f um2  SRAMs %9.1f um2  core %10.1f um2  %6.2f %%" \
        [file tail $def] $count $cells $srams $core_area [expr {100 * $share}]]
    return $share
}

set start  [utilization $::env(CHECK_SWAP_DEF)]
set placed [utilization $::env(CHECK_DEF)]

set verdict [expr {abs($start - $start_target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "CHECK utilization %s start %.2f %% after the scan swap (target %.0f %%, within %.0f point), %.2f %% in %s" \
    $verdict [expr {100 * $start}] [expr {100 * $start_target}] [expr {100 * $tolerance}] [expr {100 * $placed}] \
    [file tail $::env(CHECK_DEF)]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
