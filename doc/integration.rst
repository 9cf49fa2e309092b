.. ===========================================================================
.. integration.rst : notes for integrating the mdet and mdet3 macros
.. ===========================================================================

==================================
mdet and mdet3 integration notes
==================================

``mdet`` is a flat ASAP7 hard macro of the K-best MIMO detector with two
detector lanes and four 64x256 SRAMs. It takes a 983.04 MHz core clock and
a 400 MHz AHB-Lite clock, and has its pins on the west and north edges. The
figures in sections 1 to 9 come from the final layout of release 1.0 and
name the run that made them (``runs/runs.csv``). ``mdet3``, release 1.2, is
the same detector with three lanes and six SRAMs; section 10 gives its
views, outline, clocks, test, power and throughput in full, and refers to
sections 1 to 9 only where the two macros are the same.

1 Views
=======

``make handoff`` builds the views below into ``build/mdet/handoff/`` from
the final database, one tool session for each corner. None is committed,
because each is generated from committed files. ``SHA256SUMS`` lists their
checksums, which the release record repeats.

=================== ========================================================= ===============================================
View                Contents                                                  Made by
=================== ========================================================= ===============================================
``mdet.gds``        layout, standard cells and SRAMs as instances             stream of the final DEF with the kit's cell GDS
``mdet.lef``        outline, pins, obstructions on M1 to M7, VDD and VSS      abstract writer of the router, obstructions
                    pins on the M8 and M9 straps                              kept on M1 to M7 only
``mdet.v``          final netlist with the four scan chains, without tap,     netlist writer of the router
                    fill and decap cells
``mdet_SS.lib``     timing model at SS, 0.63 V, 100 C                         model writer of the router, SS alone loaded,
                                                                              with ``mdet_rcmax.spef``
``mdet_FF.lib``     timing model at FF, 0.77 V, 0 C                           the same at FF with ``mdet_rcmin.spef``
``mdet_rcmax.spef`` parasitics for the slow corner                            OpenROAD extraction with the kit's rules
``mdet_rcmin.spef`` parasitics for the fast corner                            the same extraction (see below)
``mdet_func.sdc``   constraints of the functional mode                        the project SDC read on the final layout and
                                                                              written in plain numbers
``mdet_shift.sdc``  constraints of the scan shift mode                        the same for the shift mode
=================== ========================================================= ===============================================

The kit holds one set of RC rules, so the two SPEF files come from the same
extraction and are equal; sign-off's own SS, TT and FF parasitics are equal
too. The models are written from the functional constraints without
``set_driving_cell``, so that no port driver is counted into their arcs.
They carry the clock insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``hclk``. The clock-to-output
and insertion arcs hold no derate, while the setup and hold checks hold the
5% derate already, so the chip should derate the model's delay arcs like a
cell's and not its checks. The models cover the functional mode only:
``scan_en`` and ``test_mode`` have no arcs, and there is no shift-mode
model.

``make check-model`` compares, at SS and FF, each port's setup, hold and
clock-to-output and the insertion delay of each model with flat timing of
the final layout with sign-off's parasitics. A model may be at most 3 ps
optimistic, for table interpolation and the lumped pin load, and at most
15 ps pessimistic, because the router's timer reads the state-dependent arcs
of complex cells (AO332x1 and the like) more quickly than sign-off's timer.
In run ``release-1`` the models were at most 1.9 ps optimistic (hold at FF)
and 12.6 ps pessimistic (hold at SS), and their insertion delays within
1.1 ps of flat timing.
``make check-lef`` holds the abstract to the outline, pin plan and layers
below, and ``make check-sdc`` shows that each SDC stands alone.

2 Outline and pins
==================

The die is 172.314 x 256.230 um (44,152.0 um2, run ``signoff-7``) with its
long edge on the west, and the core is 167.994 x 251.910 um. The pins follow the table below
from the south end of the west edge and from the west end of the north
edge, each 0.5 um long. The east and south edges have no pins, so the macro
may abut other blocks there.

================ ======= ====== =================================================== ======= =======
Edge             Layers  Order  Ports                                               Dir     Clock
================ ======= ====== =================================================== ======= =======
west             M4, M6  1      ``in_data[0]`` to ``in_data[127]``                  in      clk
west             M4, M6  2      ``in_valid``                                        in      clk
west             M4, M6  3      ``in_ready``                                        out     clk
west             M4, M6  4      ``out_data[0]`` to ``out_data[159]``                out     clk
west             M4, M6  5      ``out_valid``                                       out     clk
west             M4, M6  6      ``out_ready``                                       in      clk
north            M5, M7  1      ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,        in      hclk
                                ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``,
                                ``ahb_hprot``, ``ahb_hwdata``, ``ahb_hready``
north            M5, M7  2      ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``    out     hclk
north            M5, M7  3      ``hclk``, ``hresetn``                               in      (hclk)
north            M5, M7  4      ``clk``, ``rst_n``                                  in      (clk)
north            M5, M7  5      ``scan_en``, ``test_mode``, ``scan_in[0:3]``        in      clk, hclk
north            M5, M7  6      ``scan_out[0:3]``                                   out     clk, hclk
================ ======= ====== =================================================== ======= =======

Signals use M1 to M7 inside the macro. Consecutive pins alternate between
the two layers of their edge. The supply pins are the M8 (horizontal) and M9
(vertical) straps of the mesh, 1.6 um wide at a 21.6 um pitch, which the
chip grid joins from above.

3 Clocks
========

``clk`` and ``hclk`` are asynchronous. The table below gives the insertion
delay from the clock pin at each corner (run ``signoff-7``). The mean is the
mean arrival at the registers of the ports, from which the port budgets
count, and the model's range runs from the earliest SRAM clock pin, which is
hung about 40 ps ahead of its write registers on purpose, to the latest
register.

====== ============ ======================== ============ ========================
Corner clk mean     clk model range          hclk mean    hclk model range
====== ============ ======================== ============ ========================
SS     267.8 ps     201.1 to 274.4 ps        85.1 ps      51.6 to 60.5 ps
TT     202.2 ps     not modelled             62.2 ps      not modelled
FF     164.9 ps     124.3 to 171.9 ps        49.5 ps      33.8 to 40.8 ps
====== ============ ======================== ============ ========================

The model ranges are read at a sharp input edge, and the means with a BUFx2
driving the clock pin and the 5% derate. The chip's clock tree must deliver
the clock to the macro's clock pin earlier than to the chip's registers that
exchange data with the macro, by the mean insertion delay of the table (for
``clk`` 267.8 ps at SS and 164.9 ps at FF), so that the macro's port
registers and the chip's switch together. The port budgets of section 4
hold only with the tree balanced so.
Within the macro the registers of ``clk`` lie within 31.1 ps of one another
without derates (run record on the clock arrival spread, section 4).

4 Port budgets
==============

Port delays in the constraints count from the mean arrival at the macro's
own port registers, with a BUFx2 driving each input and 4 fF on each
output. The table below gives the time that the macro leaves to the chip in
each mode.

====== ================================= ============= =========== ============
Mode   Ports                             Clock period  Input max   Output max
====== ================================= ============= =========== ============
func   stream, ``scan_in[0:2]``,         1,017.25 ps   460 ps      460 ps
       ``scan_out[0:2]``
func   AHB-Lite, ``scan_in[3]``,         2,500 ps      1,250 ps    1,250 ps
       ``scan_out[3]``
shift  scan ports                        10,000 ps     5,000 ps    5,000 ps
shift  other ports                       10,000 ps     460 ps      460 ps
====== ================================= ============= =========== ============

Every minimum input and output delay is 0. ``rst_n`` and ``hresetn`` are
bounded by one ``clk`` period from the pin to the first synchronizer
stage, without clock latency. Paths between the clocks are bounded the same
way and have no hold check.

5 Resets
========

Both resets are active low and are synchronized inside the macro, so they
may be driven asynchronously, and both clocks must run whenever either
reset is asserted or released. Either clock may stop while no reset
changes, except ``hclk`` in the 60 ``clk`` cycles after a core reset ends.
The core enters and leaves reset two ``clk`` cycles after ``rst_n`` falls
and rises. With ``test_mode`` high both resets bypass their synchronizers
and a reset of one cycle clears its domain. The table below gives the
minimum length and what each reset does alone.

=========== ===================================== ===================================================
Reset       Minimum low time                      Effect
=========== ===================================== ===================================================
``rst_n``   4 ``clk`` cycles and 4 ``hclk``       empties the lanes, the output buffer and both batch
            cycles (10 ns)                        slots; drops ``in_ready`` and ``out_valid`` while
                                                  the core is in reset; clears the core's counters
                                                  and framing error; the first beat after it is a
                                                  header, accepted in the first cycle
``hresetn`` 4 ``hclk`` cycles                     returns every register to its reset value and
                                                  restarts the exchange; the core keeps detecting
                                                  and takes the reset ``LLR_CFG`` at the end of the
                                                  next exchange; an access in the two cycles after
                                                  the release gets wait states
=========== ===================================== ===================================================

6 Test
======

Four scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Each stage
inverts the data. With ``test_mode`` high the reset pins reach the flops
directly past their synchronizers. The table below gives the chains, as the
scan shift check of run ``signoff-7`` flushed them.

====== ====== ========
Chain  Clock  Flops
====== ====== ========
0      clk    8,484
1      clk    8,485
2      clk    8,485
3      hclk   166
====== ====== ========

The mode ``func`` holds ``scan_en`` and ``test_mode`` at 0, and the mode
``shift`` holds both at 1 with both clocks at 100 MHz. The two reset
synchronizers are on no chain. Clock gates take ``scan_en`` as their test
enable.

7 Power
=======

The table below gives the supply figures (run ``signoff-7``). Power is at
TT on the sustained workload of the bench at 983.04 MHz, with each SRAM
taken at 3 mW. The drop is static, with the supplies ideal at the macro's M9
pins, so it is the macro's own share of the chip's 3% on each rail.

====================== ===================================================
Figure                 Value
====================== ===================================================
Supply pins            ``VDD`` and ``VSS``, 8 M9 pin shapes each, and M8
Mesh                   M8 and M9, 1.6 um straps at 21.6 um; M5 and M6 at 5.4 um
Power, TT, workload    57.8 mW (SRAMs 23.3 mW, clock 8.0 mW, leakage 0.7 mW)
Static drop, VDD       8.62 mV, 1.23% of 0.7 V
Static drop, VSS       8.27 mV, 1.18%
====================== ===================================================

8 Throughput
============

One instance accepts a vector every 48 ``clk`` cycles for batches of 4 to
12 vectors (run ``signoff-7``), which is 20.48 M vectors/s at 983.04 MHz (a batch of one takes
108 cycles). The three instances of one carrier therefore accept 61.4 M
vectors/s, against 92.2 M vectors/s for three instances of a three-lane
macro. The macro has two lanes because its first synthesis at two lanes came
nearest the specification's estimate of 50,000 cells.

9 Estimates and what was not run
================================

The SRAM has typical Liberty views only. Every path that touches an SRAM
is timed with those views derated by 10% both ways at every corner, and the
SRAM's power is taken at 3 mW, so those slacks, the power and the drop are
estimates. The kit has no sign-off DRC deck: sign-off's drc draws 94
windows a run, and eleven draws checked 332 of the die's 468 windows
(70.9%, run record on DRC window coverage), each without a judged marker, and LVS traces
the wiring to each cell pin without extracting devices. No shift-mode
timing model, no TT model and no model of pin capacitance limits is
delivered. Power leaves out glitches.

10 Three-lane macro mdet3
=========================

``mdet3`` is the same detector with three lanes and six 64x256 SRAMs. It is
the block at the specification's planned lane count and is delivered as
release 1.2. Its ports, formats, registers, resets, clocks and port budgets
are those of ``mdet`` (sections 3 to 5), except for the scan ports, which
are six bits wide. The figures below come from the final layout of release
1.1 (run ``release-1.1``), which is the layout of run ``signoff-mdet3-2``
rebuilt byte for byte from a clean checkout. Release 1.2 (run
``release-1.2``) rebuilt the same layout again and adds the shift-mode
models, whose figures name that run.

10.1 Views
----------

``make handoff BLOCK=mdet3`` builds the nine views of section 1 and two
shift-mode timing models into ``build/mdet3/handoff/``, each named
``mdet3`` (GDS top cell, LEF macro, Liberty cell, netlist module and the
constraints' design). They are made the same way as ``mdet``'s, one tool
session for each corner and mode, and the table below gives their corners.
The shift models are new in release 1.2 and are written from the same
layout as release 1.1's views, which are unchanged.

====================== ================= ============================================
View                   Corner or mode    Notes
====================== ================= ============================================
``mdet3.gds``          layout            die 207.090 x 308.610 um
``mdet3.lef``          abstract          the same outline, pins of section 10.2
``mdet3.v``            final netlist     six scan chains, without tap, fill and decap
``mdet3_SS.lib``       SS, 0.63 V, 100 C functional mode, with ``mdet3_rcmax.spef``
``mdet3_FF.lib``       FF, 0.77 V, 0 C   functional mode, with ``mdet3_rcmin.spef``
``mdet3_shift_SS.lib`` SS, 0.63 V, 100 C scan shift mode, with ``mdet3_rcmax.spef``
``mdet3_shift_FF.lib`` FF, 0.77 V, 0 C   scan shift mode, with ``mdet3_rcmin.spef``
``mdet3_rcmax.spef``   slow corner       the kit's one set of RC rules
``mdet3_rcmin.spef``   fast corner       equal to ``mdet3_rcmax.spef``
``mdet3_func.sdc``     functional mode   ``clk`` and ``hclk``
``mdet3_shift.sdc``    scan shift mode   both clocks at 100 MHz
====================== ================= ============================================

``make check-model BLOCK=mdet3`` compares each model with flat timing of
the final layout in its own mode, with the same limits as for ``mdet`` (at
most 3 ps optimistic and 15 ps pessimistic). A shift model must also time
every ``scan_in`` and ``scan_out`` bit, and the functional model is refused
in its place, since it takes ``rst_n`` and ``hresetn`` through their
synchronizers and misses their setup under ``test_mode`` by up to 620 ps.
The table below gives the worst difference of each figure as optimistic /
pessimistic (run ``release-1.2``). A negative figure is an error in the
other direction.

================== ============= ============= ============== ============== ============= =============
Model              Setup         Hold          Output, max    Output, min    Insertion,    Insertion,
                                                                             earliest      latest
================== ============= ============= ============== ============== ============= =============
func, SS           +0.2 / +14.3  +1.4 / +2.0   -0.0 / +0.7    +0.2 / +0.4    -0.2 / +1.0   -0.2 / +0.2
func, FF           +0.2 / +9.3   +1.5 / +1.7   -0.2 / +0.6    +0.2 / +0.3    +0.3 / +0.5   -0.2 / +0.2
shift, SS          +0.4 / +14.3  +1.4 / +2.0   -0.0 / +0.7    +0.2 / +0.4    -0.2 / +1.0   -0.2 / +0.2
shift, FF          +0.2 / +9.3   +1.5 / +1.7   -0.2 / +0.6    +0.2 / +0.3    +0.3 / +0.5   -0.2 / +0.2
================== ============= ============= ============== ============== ============= =============

The models are therefore at most 1.5 ps optimistic (hold at FF) and 14.3
ps pessimistic (setup at SS), in either mode. Each mode holds ``scan_en``
and ``test_mode`` constant, so no model has an arc for them, there is no TT
model, and the two SPEF files are equal because the kit has one set of RC
rules.
``make check-lef`` and ``make check-sdc`` pass on the abstract and both
SDC files, and each check refuses its fault.

10.2 Outline, pins and keep-outs
--------------------------------

The die is 207.090 x 308.610 um (63,910.0 um2) with its long edge on the
west, and the core is 202.770 x 304.290 um, 2.16 um inside it on every
side. The pins follow the table below from the south end of the west edge
and from the west end of the north edge, each 0.5 um long, 292 on the west
edge and 111 on the north edge.

================ ======= ====== =================================================== ======= =======
Edge             Layers  Order  Ports                                               Dir     Clock
================ ======= ====== =================================================== ======= =======
west             M4, M6  1      ``in_data[0]`` to ``in_data[127]``                  in      clk
west             M4, M6  2      ``in_valid``                                        in      clk
west             M4, M6  3      ``in_ready``                                        out     clk
west             M4, M6  4      ``out_data[0]`` to ``out_data[159]``                out     clk
west             M4, M6  5      ``out_valid``                                       out     clk
west             M4, M6  6      ``out_ready``                                       in      clk
north            M5, M7  1      ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,        in      hclk
                                ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``,
                                ``ahb_hprot``, ``ahb_hwdata``, ``ahb_hready``
north            M5, M7  2      ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``    out     hclk
north            M5, M7  3      ``hclk``, ``hresetn``                               in      (hclk)
north            M5, M7  4      ``clk``, ``rst_n``                                  in      (clk)
north            M5, M7  5      ``scan_en``, ``test_mode``, ``scan_in[0:5]``        in      clk, hclk
north            M5, M7  6      ``scan_out[0:5]``                                   out     clk, hclk
================ ======= ====== =================================================== ======= =======

Consecutive pins alternate between the two layers of their edge. The table
below gives what the macro takes from the chip's placement and routing.

==================== =====================================================================
Keep-out             Extent
==================== =====================================================================
Cells                the whole outline
Signal routing       M1 to M7 over the whole outline (the abstract's obstructions)
Supply straps        M8 (horizontal) and M9 (vertical), 1.6 um at a 21.6 um pitch over
                     the whole outline, joined by the chip's grid from above; ``VDD`` has
                     9 and ``VSS`` 10 M9 pin shapes
Pin access           the west and north edges, where the chip's wires reach the pins on
                     M4 to M7
Abutment             the east and south edges hold no pins and may abut other blocks
==================== =====================================================================

10.3 Clocks
-----------

The table below gives the insertion delay from the clock pin at each
corner (run ``release-1.1``), measured as for ``mdet`` in section 3: the
mean over the registers of the ports, from which the port budgets count,
and the range of the model's insertion arcs.

====== ============ ======================== ============ ========================
Corner clk mean     clk model range          hclk mean    hclk model range
====== ============ ======================== ============ ========================
SS     282.6 ps     236.1 to 316.1 ps        93.7 ps      84.2 to 100.4 ps
TT     213.4 ps     not modelled             70.4 ps      not modelled
FF     174.5 ps     142.1 to 194.9 ps        57.3 ps      52.4 to 61.4 ps
====== ============ ======================== ============ ========================

The chip's clock tree must deliver ``clk`` to the macro's clock pin earlier
than to the chip's registers that exchange data with it, by 282.6 ps at SS
and 174.5 ps at FF, and ``hclk`` by 93.7 and 57.3 ps, so that the port
budgets of section 4 hold. These are 14.8 and 9.6 ps more for ``clk`` than
``mdet``'s, so a chip that holds both macros balances each to its own
figure. Within the macro the 36,962 registers of ``clk`` lie within 48.7 ps
of one another at SS without derates, and the six SRAM clock pins are hung
ahead of their write registers (run record on the clock arrival spread,
section 5).

10.4 Port budgets
-----------------

The budgets are those of section 4, with the scan ports split by clock as
the table below gives.

====== ================================= ============= =========== ============
Mode   Ports                             Clock period  Input max   Output max
====== ================================= ============= =========== ============
func   stream, ``scan_in[0:4]``,         1,017.25 ps   460 ps      460 ps
       ``scan_out[0:4]``
func   AHB-Lite, ``scan_in[5]``,         2,500 ps      1,250 ps    1,250 ps
       ``scan_out[5]``
shift  scan ports                        10,000 ps     5,000 ps    5,000 ps
shift  other ports                       10,000 ps     460 ps      460 ps
====== ================================= ============= =========== ============

10.5 Test
---------

Six scan chains run from ``scan_in[i]`` to ``scan_out[i]``, and each stage
inverts the data as in ``mdet``. The table below gives the chains as the
scan shift check of run ``release-1.1`` flushed them.

====== ====== ========
Chain  Clock  Flops
====== ====== ========
0      clk    7,392
1      clk    7,392
2      clk    7,392
3      clk    7,392
4      clk    7,392
5      hclk   166
====== ====== ========

The modes, the test enable of the clock gates and the reset bypass are
those of section 6. In shift mode both clocks run at 100 MHz, and the
shift constraints give the scan ports the budgets below, counted from the
register nearest the mean clock arrival as in section 4. The stream and
AHB-Lite ports keep their functional budgets of section 10.4.

================= ====== ============= =============== ===============
Ports             Clock  Clock period  Delay, max      Delay, min
================= ====== ============= =============== ===============
``scan_in[0:4]``  clk    10,000 ps     5,000 ps        0 ps
``scan_in[5]``    hclk   10,000 ps     5,000 ps        0 ps
``scan_out[0:4]`` clk    10,000 ps     5,000 ps        0 ps
``scan_out[5]``   hclk   10,000 ps     5,000 ps        0 ps
================= ====== ============= =============== ===============

The shift models carry the macro's own side of these paths, which the
chip times against its scan flops. The table below gives the figures of
the models at the clock pin, over the chains of each clock (run
``release-1.2``). A negative setup means that the data may arrive after the
clock edge at the pin, because the macro's clock tree delays the capture.

===================================== ======================= =======================
Figure                                SS                      FF
===================================== ======================= =======================
Setup, ``scan_in[0:4]``               -110.5 to -74.1 ps      -79.3 to -63.8 ps
Hold, ``scan_in[0:4]``                160.8 to 195.7 ps       114.3 to 129.4 ps
Setup / hold, ``scan_in[5]``          26.3 / 31.1 ps          6.2 / 24.1 ps
Clock to output, ``scan_out[0:4]``    349.7 to 473.3 ps       207.8 to 276.7 ps
Clock to output, ``scan_out[5]``      201.9 to 235.4 ps       111.6 to 129.5 ps
===================================== ======================= =======================

The hold figures bind at chip level. The chip's flop that drives
``scan_in[0:4]`` must keep its data for 195.7 ps after the edge at the
macro's clock pin at SS, and for 129.4 ps at FF. Unless the chip clocks
that flop later than the macro, this takes hold buffers on the chip's side.

10.6 Power
----------

The table below gives the supply figures (run ``release-1.1``), taken as
in section 7.

====================== ===================================================
Figure                 Value
====================== ===================================================
Power, TT, workload    84.5 mW (SRAMs 35.0 mW, clock 10.9 mW, leakage 1.0 mW)
Static drop, VDD       9.69 mV, 1.38% of 0.7 V
Static drop, VSS       8.56 mV, 1.22%
====================== ===================================================

10.7 Throughput
---------------

One instance accepts a vector every 32 ``clk`` cycles for batches of 6 to
12 vectors, which is 30.72 M vectors/s at 983.04 MHz. Batches of 1 take
108 cycles a vector, and batches of 4 take up to 35 in the steady state,
depending on the batches before them (run ``signoff-mdet3-3``, bench run
``sizes``). The three instances of one carrier therefore accept 92.2 M
vectors/s, and the six of the modem 184.3 M.

10.8 Estimates and what was not run
-----------------------------------

The estimates of section 9 hold for ``mdet3`` too: paths at the SRAMs,
their power and the drop rest on the SRAM's typical view. Sign-off's drc
draws 131 of the die's 651 windows a run, and fifteen draws on the
release layout checked 504 of them (77.4%), each without a judged marker.
The 147 windows never drawn lie mostly over the SRAMs and along the east
edge (run record on DRC window coverage, section 4).
