# ============================================================================
# settings.tcl : layout settings of the mdet block
# ============================================================================

# Block
set block             mdet
set sram_master       fakeram7_64x256
set func_sdc          constraints/mdet_func.sdc

# ============================================================================
# Floorplan
# ============================================================================

# Outline
# Start utilization counts standard cells after the scan swap plus SRAMs.
# The core margin of 2.16 um is a whole number of rows and of M4 tracks.
set start_utilization 0.53
set height_over_width 1.5
set core_margin       2.16
# Core width and height in um. The outline was derived at the start
# utilization above from the netlist of the RTL freeze and is now frozen, so
# that later netlists keep it; the floorplan report gives the utilization.
set frozen_core       {167.994 251.910}

# SRAMs
# Each lane is a band with its two SRAMs in the east part, facing each other
# across the record path channel.
set sram_halo         2.0
set sram_channel      30.0
set short_row         14.0
set lane_pattern      {lane[^0-9]*([0-9]+)}

# Pins
set west_layers       {M4 M6}
set north_layers      {M5 M7}
set west_margin       6.0
set north_margin      6.0
set north_pitch       0.768
set pin_length        0.5

# Taps
set tap_master        TAPCELL_ASAP7_75t_L
set tap_distance      25

# ============================================================================
# Power grid
# ============================================================================

# The M5 and M6 straps follow the kit's own grid; the mesh pitch is four M6
# pitches, so that every M8 strap lies between M6 straps.
set rail_width        0.018
set rail_pitch        0.54
set m5_width          0.12
set m5_pitch          5.4
set m5_offset         0.300
set m6_width          0.288
set m6_pitch          5.4
set m6_offset         0.513
set mesh_width        1.6
set mesh_pitch        21.6

# ============================================================================
# Placement
# ============================================================================

set signal_layers     M2-M7
set clock_layers      M4-M7
set place_density     0.62
set place_seed        1

# Shared unit regions
# Each shared unit gets a box on the west edge that spans these shares of the
# core height and is as wide as its cells need at the density: the unpacker
# along the input pins, the R file above it at mid height, the LLR generator
# along the output pins and the register block in the north-west corner under
# the AHB pins.
set unit_density      0.60
set unit_least_width  4.0
set unit_regions {
    u_unpack {0.00 0.44}
    u_rfile  {0.44 0.52}
    u_llr    {0.52 0.98}
    u_ahb    {0.98 1.00}
}

# Scan chains
# Chains are stitched through rows of flops this tall.
set clk_chains        {0 1 2}
set hclk_chains       {3}
set chain_band        10.0
set reset_ports       {rst_n hresetn}

# Reports
# The sorter loop is every path from and to the registers of a lane's sorter.
set sorter_pattern    {*sorter*}

# ============================================================================
# Clock tree
# ============================================================================

# Clock wires
# The platform prices clock wires at 51 ohm/um; the tree's trunks run on M5
# at 19 ohm/um, so estimates take M5.
set clock_wire_layer  M5

# Tree
# Skew and slew are in ps at the slow corner. The tree aims at 50 ps of slew
# at register clock pins there, which keeps them under 60 ps at the typical
# corner.
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew    40
set clock_max_slew    50

# SRAM clocks
# Each SRAM's clock pin is taken off the tree while it is built, then hung on
# the register tree this many ps ahead of the registers that drive its
# inputs. The lead is hold margin at the SRAM's inputs, which need 50 ps.
set sram_clock_lead   40
set sram_clock_window 10
set sram_hang_buffer  BUFx6f_ASAP7_75t_L
set sram_delay_buffer BUFx2_ASAP7_75t_L

# Port buffer of scan_en
set port_buffer       BUFx4_ASAP7_75t_L

# Repair
# Hold is repaired at both corners to this margin in ps, above the SDC's
# uncertainty.
set hold_margin       10

# ============================================================================
# Routing
# ============================================================================

# Track shares held back from global routing. Over an SRAM only M6 runs
# east-west, and the lane's record paths cross its west SRAM there, so M6
# keeps more of its tracks.
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.10 M7 0.25}

# Hold is repaired again on global routes, to this margin in ps.
set route_hold_margin 5

# Fill
# Decaps and fillers come in both Vt flavours, since a gap between SLVT cells
# takes SLVT fill.
set fill_cells {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# ============================================================================
# Hand-off
# ============================================================================

# The abstract blocks the signal layers over the whole die. The chip's grid
# reaches the M8 and M9 supply pins from above.
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
