# ============================================================================
# mdet3_func.sdc : functional mode constraints of mdet3
# ============================================================================

# Clocks
set clk_period  1017.25
set hclk_period 2500.00
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Mode
# Scan shift is off in functional operation, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation, so the resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source constraints/mdet_shared.sdc

# Scan ports
# Chains 0 to 4 take the core clock's flops and chain 5 the fabric clock's,
# so each scan port is timed against its own chain's clock.
set_input_delay  {*}$core_edge   -max 460  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay  {*}$core_edge   -min 0    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay  {*}$fabric_edge -max 1250 [get_ports {scan_in[5]}]
set_input_delay  {*}$fabric_edge -min 0    [get_ports {scan_in[5]}]
set_output_delay {*}$core_edge   -max 460  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_edge   -min 0    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$fabric_edge -max 1250 [get_ports {scan_out[5]}]
set_output_delay {*}$fabric_edge -min 0    [get_ports {scan_out[5]}]
