# ============================================================================
# mdet_shared.sdc : constraints common to every mode of mdet
# ============================================================================

# Clock uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks hclk]

# Clock propagation
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05
# The SRAM has a typical-corner Liberty view only, so its delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_64x256]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budget references
source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# Data streams
set stream_inputs  [get_ports {in_data[*] in_valid out_ready}]
set stream_outputs [get_ports {out_data[*] out_valid in_ready}]
set_input_delay  {*}$core_edge -max 460 $stream_inputs
set_input_delay  {*}$core_edge -min 0   $stream_inputs
set_output_delay {*}$core_edge -max 460 $stream_outputs
set_output_delay {*}$core_edge -min 0   $stream_outputs

# AHB-Lite
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$fabric_edge -max 1250 $ahb_inputs
set_input_delay  {*}$fabric_edge -min 0    $ahb_inputs
set_output_delay {*}$fabric_edge -max 1250 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0    $ahb_outputs

# Asynchronous resets
# rst_n and hresetn are anchored to their own clock only to be timed at all:
# the delay limit below replaces the setup check.
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
set crossing_bound [expr {min($clk_period, $hclk_period)}]
# rst_n and hresetn are asynchronous inputs into the reset synchronizers, so they are bounded by the faster period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# Their hold is not timed because the synchronizers resolve an edge at any time.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Clock domain crossings
# The fabric to core handshake is asynchronous, so its delay is bounded by the faster period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The core to fabric handshake is asynchronous, so its delay is bounded by the faster period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Hold is not timed across the asynchronous clocks because the synchronizers take the data at any edge.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Hold is not timed across the asynchronous clocks because the synchronizers take the data at any edge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
