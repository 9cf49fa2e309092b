.. ===========================================================================
.. mdet3_first_pass.rst : first full pass of the three-lane derivative
.. ===========================================================================

=====================================
First full pass of mdet3
=====================================

1 Synthesis to GDS
==================

``mdet3`` was synthesised from release 1.0's RTL at three lanes and six
scan chains and taken through every stage of ``mdet``'s flow, with
``flow/mdet3/settings.tcl`` changing only the block name, the constraints,
the outline and the chains. Each run below is one ``make`` of the named
stages at ``THREADS=8``; the whole flow from synthesis to GDS takes about
five minutes.

================ ================================================================================
Run              Result
================ ================================================================================
``mdet3-synth``  133,814 cells, 37,130 registers, 29,754.6 um2 at SS; SLVT 4.87%
``mdet3-place``  core 202.770 x 304.290 um at 52.99% after the scan swap; setup +43.8 ps at SS,
                 ideal clocks; 141,518 cells, 54.3%
``mdet3-route``  setup +41.9 ps, hold +24.5 ps (SS) and +8.4 ps (FF) by the router's timer;
                 global route 14 gcell edges over the adjusted capacity, all with free tracks;
                 0 router violations; 149,006 cells, 55.8%; GDS streamed
================ ================================================================================

The worst placed path runs from the unpacker's modulation-error flag to the
32-bit counter of the register block, about 300 um to the north, through a
long wire and the counter's carry chain:

::

    Startpoint: u_unpack.beat_mod_error$_SDFF_PP0_
    Endpoint:   u_ahb.mod_errors[15]$_SDFF_PP0_
         337.9 v _152275_/Y (INVx1_ASAP7_75t_L)      157.6 ps, 128.5 ps slew
         873.2 v _187790_/Y (INVx1_ASAP7_75t_L)      16 AND2 stages of the carry
                              43.8   slack (MET)

The long spans of the derivative (section 10.4 of the plan) all met with
52 ps or more at placement and after routing, so no register stage was
added. The same span reports were run on release 1.0's routed layout (run
``mdet-spans``, no stage rebuilt) for comparison. Freezing the outline at the derived core rebuilt every stage to a
byte-identical final DEF.

2 Run signoff-mdet3-1
=====================

The first whole sign-off (``signoff run signoff/mdet3.toml -j 3``, 84
minutes, commit e4d05b9) read the routed layout above. It passed 27 checks and failed two:

::

    FAIL  mutants   fail all: 0 % (at least 85), 0 of 30 caught
                    note: survivor 9 (all): rtl/mdet_rst_sync.v:17: u_core_reset.u_sync.d stuck at 0
    ERROR record    error run: runs/signoff.csv has no row for mdet3
    SIGNOFF FAIL mdet3 (not signed off): 27 passed; failed: mutants, record

Every physical and timing check passed. The main figures:

============================= ===============================================
Figure                        Value
============================= ===============================================
Setup, func, SS               +47.4 ps (lane 1 enumerator ``s5_zr`` to ``s6_cross``)
Setup, shift, SS              +4,737.9 ps
Hold, SS and FF               +23.5 ps, +8.4 ps (scan paths into ``r_diag``)
Cells (size check)            133,550 against 150,000
IR drop, VDD and VSS          1.38% (9.69 mV), 1.22% (8.56 mV)
Power, TT, workload           84.5 mW
Clock pin slew, TT            54.0 ps
Port skew, clk, SS            17.8 ps (limit 50.9 ps)
DRC                           131 of the die's 651 windows, no judged marker
Routing, LVS, gatesim         passed; gatesim 24 of 24
Coverage                      lines 99.874%, branches 99.741%
============================= ===============================================

The mutants failed because the top then took its module name from a
define: sign-off's mutant build finds the top's file by name, so the
unmutated top was simulated beside the mutated copy (record
``bench_mdet3.rst``). The top's declarations are now written out, one for
each level, selected by the define ``MDET3``, with both netlists unchanged
byte for byte; the mutants check then caught 29 of 30 and 20 of 20 at
``mdet3`` (record ``mutant_mdet3.rst``). The record check needs a row for
the level, which only a run with ``--record`` writes.

3 Run signoff-mdet3-2
=====================

The second whole sign-off (``signoff run signoff/mdet3.toml -j 3
--record``, 80 minutes, commit d4d44a9) read the same layout, with the top's declarations
written out; synthesis gave the same netlist byte for byte, so no stage was
rebuilt. It passed:

::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 9 (all): ... inverted at pin CLK of
                  g_lane[2].u_lane.u_enum.g_set[0].g_entry[4].u_residual_icg.u_cell
    PASS  goals        4 of 4 items passed
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mdet3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of ``signoff-mdet3-1`` (section 2), and its 23 main
figures are now the level's rows of ``runs/signoff.csv``. The goals give
32 cycles a vector at three lanes, 96 cycles times lanes and 30.72 M
vectors/s.

4 Own checks
============

``make own-checks BLOCK=mdet3`` on the final layout with the parasitics of
``signoff-mdet3-2`` (27 minutes) passed every check:

::

    CHECK scan_shift PASS chains 7392/7392/7392/7392/7392/166 of 37126 scan flops shift through
    CHECK reset_xprop PASS 3 of 3 reset runs leave no control output unknown
    CHECK reset_xprop_netlist PASS 3 of 3 reset runs leave no control output unknown
    CHECK sorter_loop PASS setup SS/hold SS/hold FF slack in ps: lane 0 144.9/60.6/24.9,
          lane 1 144.6/60.7/25.2, lane 2 150.2/57.7/23.3
    CHECK vt_share PASS SLVT 5.05 % of 149006 standard cells (limit 25 %)
    CHECK utilization PASS start 52.99 % after the scan swap (target 53 %, within 1 point),
          55.76 % in mdet3.def
    CHECK clock_tree PASS insertion min-max/setup skew/hold skew in ps: clk SS 224.1-331.7/193.0/-134.7,
          ... hclk FF 49.3-64.3/83.8/-30.4
    CHECK clock_slew PASS; func PASS worst/limit in ps: clk SS 59.4/none, clk TT 54.0/none, ...
    OWN CHECKS PASS

``make own-checks-faults BLOCK=mdet3`` (31 minutes) saw every check refuse
its fault at ``mdet3``: a scan flop off its chain, a clock gate's test
enable tied low, an unreset ``out_valid`` in the RTL and a core reset tied
off in the netlist, a multicycle exception on the sorter loop, SLVT cells
past the limit, an outline sized without scan, a layout without a clock
tree and a clock slew limit that the tree breaks.

The sorter loops are timed with no exception. The clock tree check's range
covers every clock pin, SRAMs and clock gates included, as for ``mdet``.

5 Not run and open
==================

- The die area is not yet a locked goal; the outline above is frozen in the
  flow settings.
- The hand-off views were built and named ``mdet3``, and the abstract and
  constraint checks pass on them, but the timing models were not compared
  with the layout (``make check-model``).
- Sign-off's drc checked 131 of the die's 651 windows in each run, with no
  judged marker; no further seeds were drawn.
- Mutant 9 survives and cannot be caught by any bench (record
  ``mutant_mdet3.rst``).
