.. ===========================================================================
.. grid_mesh.rst : M8 mesh straps placed between the M6 straps
.. ===========================================================================

=========================================
Run record: M8 mesh between the M6 straps
=========================================

1 Cause
=======

The first grid put the M8 and M9 mesh at a 20 um pitch with no regard to the
M6 straps below. The M5 straps reach M8 through stacked vias, and a stack
is dropped wherever its M6 landing would touch an M6 strap of the other
net. Most crossings lay on such a strap, so only 44 stacks a net joined the
lower grid to the mesh. A static drop estimate on the placed layout, at the
SS corner with the default activity (231 mW, fed at the mesh straps), gave:

============ ========== ==========
Net          Worst (V)  Drop
============ ========== ==========
VDD          0.301      47.8 %
VSS          0.305      48.4 %
============ ========== ==========

2 Fix
=====

The mesh pitch is now four M6 pitches (21.6 um), and each M8 strap runs
along the middle of a gap between M6 straps, VSS first as in the M6 layer.
Every crossing of an M5 strap then takes its stack: 532 for VDD and 570 for
VSS. The same estimate gave:

============ ========== ==========
Net          Worst (V)  Drop
============ ========== ==========
VDD          0.0365     5.8 %
VSS          0.0338     5.4 %
============ ========== ==========

3 Not checked
=============

The estimate uses the slow corner's power with default switching, the
SRAMs' own 3 mW each left out, and feed points spread over the mesh, so it
is no sign-off figure for the 3 % limit: that comes from the typical corner
with the workload's activity and the real feed points. The via spacing of
the stacked cuts is left to the design-rule check of the routed layout.
