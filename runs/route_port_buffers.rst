.. ===========================================================================
.. route_port_buffers.rst : first routed layouts, M6 share and port buffers
.. ===========================================================================

=================================================
Run record: first routed layouts and port buffers
=================================================

1 Global route over the SRAMs
=============================

With a quarter of every layer held back, global routing of the clock tree
stage left 30 gcell edges one track over the derated capacity, all on M6 and
nearly all over the west SRAM of lane 0 (x 74 to 107 um, y 24 to 50 um)::

    M6    667004   159881   23.97%    1 /  0 / 30

The SRAM blocks M1 to M4, so M6 is the only east-west layer over it, and the
record path in the channel east of it talks to the lane logic west of it.
M6 now keeps 90 % of its tracks for global routing and the other layers 75 %.
One edge in the register block's corner (37.1, 221.7 um) stays one track over
the derated capacity, with free tracks left, where three clock nets with the
tree's spacing rule meet. The router did not count it as overflow, and
detailed routing ended with no violation.

2 Port buffers
==============

The first routed layout met timing in the sign-off slack run but failed the
electrical check::

    FAIL  electrical   12 of 13 items passed
        fail port_buffers: 40 ports meet logic with no buffer or pad between:
        ahb_haddr[0], ahb_haddr[10], ahb_haddr[11], ahb_haddr[1], ahb_haddr[2] and 35 more

Inputs that went straight into logic gates, ``out_valid`` from an AND gate,
``scan_en`` into a flop's scan enable and the scan outputs from the last flops
of their chains had no buffer. The clock tree stage now puts a buffer on
every port after the chains are stitched again, since stitching joins the
scan ports to flops, and a buffer behind ``scan_en``, which the functional
constraints hold constant.

====================== ============ ============ ============ ===========
Routed layout          Setup, SS    Hold, SS     Hold, FF     Electrical
====================== ============ ============ ============ ===========
Without port buffers   +39.1 ps     +6.6 ps      +6.6 ps      fail (40)
With port buffers      +44.8 ps     +22.3 ps     +7.7 ps      pass
====================== ============ ============ ============ ===========

The figures are sign-off's, from extracted parasitics with 5 % derates, in
the worse of the functional and shift modes. The flow's own report on the
same parasitics read +39.5 ps of setup and +7.4 ps of hold at FF. The first
layout's report does not split hold by corner, so its one figure is given
for both.

A sign-off run of the clock, placement, macro and routing checks passed on
the second layout. The table below gives its figures.

============================ ==========================
Figure                       Value
============================ ==========================
Clock pin slew, TT           46.3 ps (limit 60 ps)
Port register skew, clk      11.6 ps (limit 50.9 ps)
Clock skew                   38.7 ps
Clock latency, clk at SS     265 ps
Router violations            0
Opens, shorts                0, 0
Wire length                  716,923 um
Utilization                  55.9 %
============================ ==========================

3 Final layout
==============

The layout was rebuilt on later RTL with the same flow. Sign-off's slack and
electrical checks passed on it, with the figures below.

============================ ==========================
Figure                       Value
============================ ==========================
Setup slack, SS              +56.4 ps
Hold slack, SS / TT / FF     +22.8 / +11.4 / +4.2 ps
Worst hold path, FF          ``in_data[17]`` to its input register
Cells (no taps or fill)      101,993
Cell area                    17,342 um2
Utilization                  55.7 %
SLVT share                   3.9 %
============================ ==========================

The flow's own report on the same parasitics read +50.5 ps of setup and
+9.3 ps of hold at FF, so on input ports its hold figure runs about 5 ps
high.

4 Not checked
=============

The KLayout design-rule deck, LVS, the grid, IR drop and power were not run
on these layouts. Every figure on an SRAM path is an estimate, since the SRAM
has a typical view only.
