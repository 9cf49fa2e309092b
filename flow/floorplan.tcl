# ============================================================================
# floorplan.tcl : outline, SRAM placement, pins and taps
# ============================================================================

source flow/setup.tcl
source flow/queries.tcl

read_kit
read_verilog $::env(NETLIST)
link_design $block
read_timing_setup

# Cell area after the scan swap
# Every flop but the reset synchronizers' takes the area of its scan twin.
set resync    [reset_sync_flops $reset_ports]
set cell_area 0.0
set sram_area 0.0
set flop_count 0
foreach inst [[top_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / 1e6}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "NULL" && $inst ni $resync} {
        set master $twin
        incr flop_count
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

# Outline
set site        [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width  [expr {[$site getWidth] / 1000.0}]
set row_height  [expr {[$site getHeight] / 1000.0}]
set core_target [expr {($cell_area + $sram_area) / $start_utilization}]
set core_width  [snap [expr {sqrt($core_target / $height_over_width)}] $site_width]
set core_height [snap [expr {$core_width * $height_over_width}] $row_height]
if {[llength $frozen_core]} {
    lassign $frozen_core core_width core_height
}
set core_x0     $core_margin
set core_y0     $core_margin
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set die_width   [expr {$core_x1 + $core_margin}]
set die_height  [expr {$core_y1 + $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

set outline [open $report_dir/floorplan.rpt w]
puts $outline [format "%-28s %10.1f um2" "standard cells after swap" $cell_area]
puts $outline [format "%-28s %10d" "flops with a scan twin" $flop_count]
puts $outline [format "%-28s %10.1f um2" "SRAMs" $sram_area]
puts $outline [format "%-28s %10.1f um2" "core target" $core_target]
puts $outline [format "%-28s %10.3f x %.3f um" "core" $core_width $core_height]
puts $outline [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
puts $outline [format "%-28s %10.2f %%" "start utilization" \
    [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

# Lanes
# SRAM names carry their lane number; the lower name of a lane is the west one.
set lanes {}
foreach inst [macro_instances] {
    if {![regexp $lane_pattern [$inst getName] -> lane]} {
        error "SRAM [$inst getName] has no lane number in its name"
    }
    dict lappend lanes $lane [$inst getName]
}
set lane_count  [dict size $lanes]
set band_height [expr {$core_height / $lane_count}]
puts $outline [format "%-28s %10d" "lanes" $lane_count]
puts $outline [format "%-28s %10.3f um" "lane band height" $band_height]

# SRAM placement
# The SRAM rows of the lanes spread over the core height: the first lane's
# pair is flush with the south edge, the last lane's with the north edge, and
# the others share the space between evenly, so that no row beside a macro is
# too short for a tap. Macros sit on the site grid in x and on the M4 track
# pitch in y, so that their M4 pins line up with the routing tracks. The east
# SRAM of a lane is flush with the core's east edge, pins facing west; the
# west one is mirrored so that its pins face east across the record path.
set sram        [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {[$sram getWidth] / 1000.0}]
set sram_height [expr {[$sram getHeight] / 1000.0}]
set m4_pitch    0.048
set east_x      [snap_down [expr {$core_x1 - $sram_width}] $site_width $core_x0]
set west_x      [snap_down [expr {$east_x - $sram_channel - $sram_width}] $site_width $core_x0]
if {$lane_count > 1} {
    set sram_gap [expr {($core_height - $lane_count * $sram_height) / ($lane_count - 1)}]
} else {
    set sram_gap 0.0
}
puts $outline [format "%-28s %10.3f um" "SRAM rows apart" $sram_gap]
if {$lane_count > 1 && $sram_gap < $short_row + 2 * $sram_halo} {
    error [format "SRAM rows only %.1f um apart, under the %.1f um that taps need" $sram_gap [expr {$short_row + 2 * $sram_halo}]]
}
foreach lane [lsort -integer [dict keys $lanes]] {
    set names [lsort -dictionary [dict get $lanes $lane]]
    if {[llength $names] != 2} {
        error "lane $lane has [llength $names] SRAMs, not 2"
    }
    set y [expr {$core_y0 + $lane * ($sram_height + $sram_gap)}]
    if {$lane == $lane_count - 1} {
        set y [snap_down [expr {$core_y1 - $sram_height}] $m4_pitch]
    } else {
        set y [snap $y $m4_pitch]
    }
    place_macro -macro_name [lindex $names 0] -location [list $west_x $y] -orientation MY -exact
    place_macro -macro_name [lindex $names 1] -location [list $east_x $y] -orientation R0 -exact
    puts $outline [format "%-28s %s MY at (%.3f, %.3f), %s R0 at (%.3f, %.3f)" "lane $lane SRAMs" \
        [lindex $names 0] $west_x $y [lindex $names 1] $east_x $y]
}
foreach inst [macro_instances] {
    $inst setPlacementStatus FIRM
}
close $outline

# Pin order
# A bus is named by its base name and taken LSB first.
proc ports_of {base} {
    set found {}
    foreach bterm [[top_block] getBTerms] {
        if {[regexp {^(.*?)(\[[0-9]+\])?$} [$bterm getName] -> name] && $name eq $base} {
            lappend found [$bterm getName]
        }
    }
    return [lsort -dictionary $found]
}

set west_pins {}
foreach base {in_data in_valid in_ready out_data out_valid out_ready} {
    lappend west_pins {*}[ports_of $base]
}
set north_pins {}
foreach base {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata
              ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata
              hclk hresetn clk rst_n scan_en test_mode scan_in scan_out} {
    lappend north_pins {*}[ports_of $base]
}
set placed [concat $west_pins $north_pins]
foreach bterm [[top_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        error "port [$bterm getName] has no place on the west or north edge"
    }
}

# Pin tracks
proc track_grid {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [[top_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set pattern [$grid getGridPatternY 0]
    } else {
        set pattern [$grid getGridPatternX 0]
    }
    lassign $pattern origin count step
    return [list [expr {$origin / 1000.0}] [expr {$step / 1000.0}] [expr {[$layer getWidth] / 1000.0}]]
}

# West pins
# Both streams spread over the west edge from the south end, input first,
# on alternating horizontal layers.
set west_span [expr {$core_height - 2 * $west_margin}]
set west_step [expr {$west_span / ([llength $west_pins] - 1)}]
set index 0
foreach name $west_pins {
    set layer [lindex $west_layers [expr {$index % [llength $west_layers]}]]
    lassign [track_grid $layer] origin step width
    set y [snap [expr {$core_y0 + $west_margin + $index * $west_step}] $step $origin]
    place_pin -pin_name $name -layer $layer -location [list [expr {$pin_length / 2}] $y] \
        -pin_size [list $pin_length $width]
    incr index
}

# North pins
# AHB-Lite starts at the west end above the register block, then the clocks,
# resets and scan ports follow at the same pitch.
set index 0
foreach name $north_pins {
    set layer [lindex $north_layers [expr {$index % [llength $north_layers]}]]
    lassign [track_grid $layer] origin step width
    set x [snap [expr {$core_x0 + $north_margin + $index * $north_pitch}] $step $origin]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$die_height - $pin_length / 2}]] \
        -pin_size [list $width $pin_length]
    incr index
}

# Taps
# Rows are cut around each SRAM by its halo, which is its keep-out too.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

save_stage 1_floorplan
