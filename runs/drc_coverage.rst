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
was run again with seeds 1 to 8, each alone and with its own output folder:

::

    signoff run signoff/mdet.toml -j 4 --only drc --seed N --out build/signoff/drc-rv01-sN

Each took 17 to 18 minutes. ``scripts/drc_windows.py`` places every checked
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
============== ======= ============== ================= ======= ====

Together the nine draws checked 322 of the 468 windows (68.8%), and no run
judged a marker. One window of each of four runs lies on the edge of an
SRAM, where its shapes do not place it clearly, and was counted as
covering nothing. The stock markers lie in the 13 rules that stock blocks
break too, which the check does not judge.

2 Coverage
==========

The map below counts the draws that checked each window (0 for none), with
the west edge on the left and the north edge up::

    303131200000000000
    232230000001000000
    243310000002430000
    344310000002320000
    240310020002230000
    243331232241401000
    244344412134324340
    313532331345622152
    231051112221122513
    152221331254421130
    020331323213446631
    141321550142523221
    134342440353131131
    313262530233125122
    533323410006232530
    200122133220541300
    100022102520231200
    113485213252331100
    031435333115522000
    231421334441541000
    322124631213420000
    313124400002220000
    041242310012320100
    324432400013310000
    003110000000000000
    100000000002010000

The windows never drawn are those over the four SRAMs in the north-east
and south-east corners, which hold only the SRAMs' pins and the wires over
them, and the strips along the east edge beside the lanes. The draws added
68, 45, 40, 25, 17, 19, 7 and 8 new windows, far fewer than a uniform draw
over the whole die would add, and the count levels off at about 340
windows. So the draw favours windows with more layout, and further seeds
cannot reach 90% of the die's windows.

3 What stays open
=================

The 90% of windows asked for was not reached: 146 windows, mostly over the
SRAMs and along the east edge, were never checked by sign-off's drc.
