.. ===========================================================================
.. synth_lanes.rst : first synthesis of the full RTL at two to four lanes
.. ===========================================================================

=====================================
Run record: synthesis at 2 to 4 lanes
=====================================

1 Result
========

The full RTL was synthesized at the SS corner with LVT and SLVT cells, once
for each lane count, with registers kept under their own names and clock
gates as instantiated. The table below gives the netlists. Area includes the
SRAMs (1,556 um2 each); slack is the synthesis estimate of the layout, not a
timed layout.

====== ========= ======== ============ =========== ====================
LANES  Cells     Flops    Area (um2)   SLVT share  Estimated slack (ps)
====== ========= ======== ============ =========== ====================
2      93,706    25,705   20,543       6.2 %       +2
3      132,504   37,237   29,820       5.7 %       +1
4      175,072   48,823   39,278       7.3 %       -1
====== ========= ======== ============ =========== ====================

2 Against the plan
==================

The plan budgets about 50,000 cells at three lanes, with about 5,000 flops a
lane. The netlist at three lanes holds 2.7 times the cells and about twice
the flops. The table below splits the flops of one lane and of the shared
units at three lanes.

=================== ========
Unit                Flops
=================== ========
Enumerator          6,477
Survivor sorter     1,368
Record paths (two)  2,008
Lane control        466
LLR generator       4,776
R register file     868
Register block      346
Unpacker            286
=================== ========

The enumerator holds most of the excess (3,400 flops planned). The
sign-off configuration sets 100,000 cells as the planned size, of which a
netlist may hold 1.5 times, so four lanes (175,000 cells) are over that
bar while two and three lanes fit.

3 Notes
=======

The outline follows from the netlist after the scan swap: 23,454 um2 of
standard cells and 9,337 um2 of SRAM at three lanes give a core of
203.094 by 304.560 um at 53.0 %. These figures move with the RTL until it is
frozen. Every figure here rests on the SRAM's typical-only timing view and
is an estimate until the routed layout is signed off.
