.. ===========================================================================
.. signoff_first.rst : first whole sign-off runs of the routed block
.. ===========================================================================

=============================
First whole sign-off runs
=============================

1 Run signoff-1
===============

The first whole run (``signoff run signoff/mdet.toml -j 4``) read the
routed layout of the first clock tree and route. It failed crossings,
structure and drc. Synthesis was rebuilt while it ran, so gatesim, size
and equiv could not find ``files.synth`` and did not run.

::

    FAIL  crossings  fail reset/rst_n: rst_n reaches ...g_queue[0].u_icg.u_cell.ENA,
                     which is no flip-flop ... and 550 more
    FAIL  structure  fail unread_input: 20 unread inputs not listed: ahb_htrans[0],
                     ahb_hwdata[13] ...
    FAIL  drc        fail rule/M6.W.2: 176 of 'Max. vertical width of M6 : 640nm'

Diagnosis and fixes:

- The reset bypass ``test_mode ? ~reset_n : synced`` was synthesised as an
  OA222 with a consensus term, so the raw pin reached every reset, clock
  gate enable included, even with ``test_mode`` held at 0. The bypass is now
  one AO22 cell in ``mdet_rst_sync``. The exchange's request, acknowledge and
  held payloads were listed as a synchroniser and two qualified crossings.
- ``ahb_htrans[0]`` and ``ahb_hwdata[31:13]`` have no function in a slave of
  single-word registers and are listed with that reason.
- The M5 to M8 via stacks had 14 rows of cuts under each 1.6 um M8 strap,
  which left a 1.536 um tall M6 landing.

2 Run signoff-2
===============

The second run read a snapshot of the layout rebuilt from the fixed RTL
(``build/snapshot/``). Every check passed but drc, where the via stacks
were not yet fixed, and record, since no run has yet been recorded.

========================= ============= =============
Figure                    signoff-1     signoff-2
========================= ============= =============
Setup slack, worst mode   +44.8 ps      +56.4 ps
Hold slack, FF            +7.7 ps       +4.2 ps
Power at TT               57.6 mW       58.0 mW
Static IR drop            passed        1.04% (7.2 mV)
Clock skew                n/a           38.8 ps
M6.W.2 markers (sampled)  176           187
Checks failed             7             2
========================= ============= =============

The via stacks now keep four rows of cuts (``flow/pdn.tcl``), which gives a
396 nm M6 landing.

3 Run signoff-3
===============

A partial run (``--only drc,ir,grid,routing,lvs,slack``) on the layout with
the fixed via stacks passed all six checks. The other checks were not run
on this layout, and no run has yet been made with ``--record``.

::

    PASS  grid         7 of 7 items passed, 90 s
    PASS  lvs          7 of 7 items passed, 218 s
    PASS  slack        36 of 36 items passed, 776 s
    PASS  routing      6 of 6 items passed, 1079 s
    PASS  ir           2 of 2 items passed, 1252 s
    PASS  drc          3 of 3 items passed, 1718 s
    figures: setup_slack_ns=0.05673 hold_slack_ns=0.005041

========================= ============= =============
Figure                    signoff-2     signoff-3
========================= ============= =============
Setup slack, worst mode   +56.4 ps      +56.7 ps
Hold slack, FF            +4.2 ps       +5.0 ps
M6.W.2 markers (sampled)  187           0
========================= ============= =============
