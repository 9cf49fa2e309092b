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
# Core width and height in um once the outline is frozen; empty while the
# floorplan derives them from the netlist.
set frozen_core       {}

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
