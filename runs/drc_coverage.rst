.. ===========================================================================
.. drc_coverage.rst : DRC windows checked over several draws
.. ===========================================================================

==================================
Run record: DRC window coverage
==================================

1 Runs
======

Sign-off's drc check cuts the die into 468 windows of about 10 um (18
columns by 26 rows) and runs the flow's KLayout deck on 94 of them, a fifth,
drawn by the run's seed. On the final layout of run ``signoff-7`` the check
was run again with seeds 1 to 10, each alone and with its own output folder:

::

    signoff run signoff/mdet.toml -j 4 --only drc --seed N --out build/signoff/drc-rv01-sN

Each took 17 to 20 minutes. ``scripts/drc_windows.py`` places every checked
window on the die's grid by the small shapes that it holds, and counts the
windows covered by the runs together. The table below gives its output.

============== ======= ============== ================= ======= ====
Run            drc     Judged markers Stock markers     Windows New
============== ======= ============== ================= ======= ====
signoff-7      pass    0              49,770            93      93
seed 1         pass    0              48,228            93      68
seed 2         pass    0              48,761            94      45
seed 3         pass    0              47,451            94      40
seed 4         pass    0              48,674            94      25
seed 5         pass    0              47,066            93      17
seed 6         pass    0              49,295            94      19
seed 7         pass    0              49,254            93      7
seed 8         pass    0              48,108            94      8
seed 9         pass    0              48,500            94      5
seed 10        pass    0              48,137            94      5
============== ======= ============== ================= ======= ====

Together the eleven draws checked 332 of the 468 windows (70.9%), and no run
judged a marker. One window of each of four runs lies on the edge of an
SRAM, where its shapes do not place it clearly, and was counted as
covering nothing. The stock markers lie in the 13 rules that stock blocks
break too, which the check does not judge.

2 Coverage
==========

The map below counts the draws that checked each window (0 for none), with
the west edge on the left and the north edge up::

    403141200001000000
    242330000001000000
    253320000002440000
    455310000002430000
    251410020003340000
    253431333242401000
    355445413245434460
    313642441547732152
    341051112231322634
    253231331264542141
    121331543223468732
    251332570142524231
    334542450353241232
    423373530345225242
    543333410008443530
    200122134320553500
    200023103530341300
    114595424263443100
    031537533116522000
    231541334442541000
    334135731215620000
    425245410003230000
    041343310013320100
    324542400013321000
    003121000000010000
    100000000003110000

The windows never drawn are those over the four SRAMs in the north-east
and south-east corners, which hold only the SRAMs' pins and the wires over
them, and the strips along the east edge beside the lanes. The draws added
68, 45, 40, 25, 17, 19, 7, 8, 5 and 5 new windows, far fewer than a uniform draw
over the whole die would add, and the count levels off at about 340
windows. So the draw favours windows with more layout, and further seeds
cannot reach 90% of the die's windows.

3 What stays open
=================

The 90% of windows asked for was not reached: 136 windows, mostly over the
SRAMs and along the east edge, were never checked by sign-off's drc.

A run of the flow's KLayout deck on the whole GDS, in deep mode with 8
threads, was tried as a stand-in for the windows never drawn. After two
hours it was still in the gate spacing rules (GATE.S.2) and held 34 GB, so
it was stopped and gave no result.
