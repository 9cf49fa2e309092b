.. ===========================================================================
.. place_regions.rst : placement of the shared units in the west column
.. ===========================================================================

===========================================
Run record: shared units in the west column
===========================================

1 Cause
=======

The first placement at three lanes left the shared units where timing drew
them. The R register file landed at the east edge between the SRAMs of
lane 1, and the unpacker's registers sat 90 um and more from the input
pins. Setup at SS with ideal clocks, derates and uncertainty was -32.5 ps,
all inside the enumerator. The floorplan puts the shared units in a west
column by their pins, so each unit was given a placement region.

Only registers keep their unit's name in the flat netlist. Fixed boxes of a
fifth of the core width were tried first. The placer keeps every other cell
out of a region, so the unit's logic was pushed east, the boxes stayed half
empty, and the LLR box, which ended 20 um short of the north edge, left the
output register of ``out_data[159]`` 40 um from its pin::

    u_llr.out_data[159]/QN (SDFHx1)     105.8
    _141224_/Y (INVx1)                  249.0
    rebuffer10224/Y (INVx1)             385.6
    rebuffer2373/Y (INVx1)              543.8
    out_data[159] (out)                 562.8    required 527.2   slack -35.5

2 Fix
=====

A unit now takes its registers and the logic that feeds its registers
alone, found by walking back from each register. Each box spans a share of
the core height along the unit's pins and is as wide as the unit's cells
need at 60 % density: the unpacker along the input pins, the R file above
it, the LLR generator along the output pins up to the north-west corner,
and the register block under the AHB-Lite pins. A setup repair pass follows
the design repair.

====================== ========= ========= ====================================
Placement              WNS (ps)  TNS (ps)  Sorter loop slack, lanes 0/1/2 (ps)
====================== ========= ========= ====================================
No regions             -32.5     -104.3    +142.2 / +100.1 / +81.5
Fixed boxes, repair    -35.5     -35.5     +110.8 / +82.0 / +119.9
Unit boxes, repair     +33.1     0.0       +162.5 / +152.7 / +151.5
====================== ========= ========= ====================================

The unit boxes came out as below, and the registers of each lane form a
band around its SRAMs, lane 0 in the south.

========== ======= =========== ============== ===============
Unit       Cells   Area (um2)  x (um)         y (um)
========== ======= =========== ============== ===============
Unpacker   432     118         2.2 to 6.2     2.2 to 136.2
R file     2,539   454         2.2 to 33.2    136.2 to 160.5
LLR        20,584  3,505       2.2 to 43.9    160.5 to 300.6
Registers  1,286   202         2.2 to 57.4    300.6 to 306.7
========== ======= =========== ============== ===============

A global route estimate of the last placement left 32 gcell edges over
their capacity by one track each, all at the east edge of the R file box
near (33, 150) um, with 21 % of the tracks in use. No soft blockage was
added for it.

3 Not checked
=============

The RTL was still being written: the run without regions used an earlier
netlist, so its figures compare only roughly. Clocks are ideal and wires
are estimated from placement. Hold, clock tree,
detailed routing and the shift mode were not looked at in these runs.
Figures that rest on the SRAM's typical-only view are estimates.
