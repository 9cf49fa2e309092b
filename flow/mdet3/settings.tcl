# ============================================================================
# settings.tcl : layout settings of mdet3, the three-lane derivative
# ============================================================================
# mdet3 takes every setting of mdet (flow/mdet/settings.tcl) and changes, by
# stage, only what its three lanes and six scan chains need. Objects are
# found by query: SRAMs by master and lane number, units by instance name.

source flow/mdet/settings.tcl

# Block
set block             mdet3
set func_sdc          constraints/mdet3_func.sdc

# ============================================================================
# Floorplan
# ============================================================================

# Outline
# Derived at mdet's start utilization and aspect from mdet3's own netlist
# after the scan swap (53.0%), and now frozen.
set frozen_core       {202.770 304.290}

# SRAMs
# The floorplan script spreads the lanes' SRAM pairs over the core height:
# lane 0's against the south edge, lane 2's against the north edge and lane
# 1's at mid height, each pair at the east edge with its west SRAM mirrored.

# ============================================================================
# Placement
# ============================================================================

# Scan chains
# Release 1.0's longest chain holds 8,485 flops; five chains take the core
# clock's flops and chain 5 the fabric clock's.
set clk_chains        {0 1 2 3 4}
set hclk_chains       {5}
