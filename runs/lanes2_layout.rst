.. ===========================================================================
.. lanes2_layout.rst : outline and placement of the two-lane netlist
.. ===========================================================================

==============================================
Run record: outline and placement at two lanes
==============================================

1 Outline
=========

The lane count went from three to two, so the outline was derived again from
the two-lane netlist after the scan swap. The floorplan report gave:

============================ =====================
Item                         Value
============================ =====================
Standard cells after swap    16,312.6 um2
Flops with a scan twin       25,620
SRAMs (four)                 6,224.4 um2
Core                         168.372 x 252.450 um
Die                          172.692 x 256.770 um
Start utilization            53.02 %
============================ =====================

With two lanes the core holds two lane bands. Lane 0 has its SRAM pair flush
with the south edge and lane 1 with the north edge, so the SRAM rows stand
158.6 um apart and every row beside them is long enough for a tap.

2 Placement
===========

Placement with the unit regions of the west column gave the figures below
at SS with ideal clocks, derates and uncertainty. The RTL moved between the
runs. The second netlist has the reset bypass as one kit cell.

============================ ============== ==============
Item                         First netlist  Second netlist
============================ ============== ==============
Cells (no taps)              98,800         98,561
Cell area                    16,815 um2     16,851 um2
Utilization                  54.2 %         54.3 %
Setup WNS / TNS              +16.2 / 0 ps   +68.0 / 0 ps
Sorter loop setup, lane 0    +72.0 ps       +131.8 ps
Sorter loop setup, lane 1    +104.5 ps      +116.3 ps
SLVT share                   3.4 %          3.7 %
============================ ============== ==============

In the first run the worst path was the 32-bit ``BATCHES`` counter in the
register block's box in the north-west corner, and in the second the LLR
scaling::

    u_ahb.batches[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  958.4  942.1   16.2 (MET)
    u_llr.scaled_big[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   959.4  891.4   68.0 (MET)

The floorplan check passed on the placed and on the routed layouts.

3 Not checked
=============

Hold at placement is read with ideal clocks and means little. The outline
moves with the RTL until it is frozen. Figures that rest on the SRAM's
typical-only view are estimates.
