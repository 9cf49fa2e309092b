.. ===========================================================================
.. drc_coverage.rst : DRC windows checked over several draws
.. ===========================================================================

==================================
Run record: DRC window coverage
==================================

1 Runs
======

At ``mdet`` sign-off's drc check cuts the die into 468 windows of about 10 um (18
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

3 What stays open at mdet
=========================

The 90% of windows asked for was not reached: 136 windows, mostly over the
SRAMs and along the east edge, were never checked by sign-off's drc.

A run of the flow's KLayout deck on the whole GDS, in deep mode with 8
threads, was tried as a stand-in for the windows never drawn. After two
hours it was still in the gate spacing rules (GATE.S.2) and held 34 GB, so
it was stopped and gave no result.

4 Three-lane layout
===================

At ``mdet3`` the die is cut into 651 windows (21 columns by 31 rows), and
each sign-off run checks 131 of them, a fifth. On the final layout of
release 1.1, which is the layout of run ``signoff-mdet3-2``, the check was
run again with seeds 1 to 14, each with its own output folder and up to
three side by side (run ``drc-mdet3``, commit 508dfa0 onwards):

::

    signoff run signoff/mdet3.toml -j 4 --only drc --seed N --out build/signoff/drc-m3-sN

Each took 19 to 21 minutes and peaked at 5.2 GB. The release run's own
drc drew the same windows as ``signoff-mdet3-2``, which is therefore the
first row of the table below (``scripts/drc_windows.py`` over the 15
runs).

=============== ======= ============== ================= ======= ====
Run             drc     Judged markers Stock markers     Windows New
=============== ======= ============== ================= ======= ====
signoff-mdet3-2 pass    0              66,362            131     131
seed 1          pass    0              65,871            131     100
seed 2          pass    0              64,536            131     75
seed 3          pass    0              65,395            131     44
seed 4          pass    0              64,827            131     32
seed 5          pass    0              64,466            131     26
seed 6          pass    0              65,016            131     17
seed 7          pass    0              64,955            131     12
seed 8          pass    0              65,366            131     13
seed 9          pass    0              64,809            131     14
seed 10         pass    0              64,189            131     13
seed 11         pass    0              63,720            131     10
seed 12         pass    0              64,800            131     5
seed 13         pass    0              64,358            131     6
seed 14         pass    0              65,163            131     6
=============== ======= ============== ================= ======= ====

Seed 12 was the first draw to add fewer than ten windows, and seeds 13 and
14, which were already running, added 6 each. Together the 15 draws checked
504 of the 651 windows (77.4%), and no run judged a marker. The stock
markers lie in the 14 rules that stock blocks break too, which the check
does not judge.

The map below counts the draws that checked each window (9 for nine or
more), with the west edge on the left and the north edge up::

    442373033210011010000
    431611456321011000100
    152532257260003320000
    333144655410002641000
    666414464510002460000
    654432733675462555010
    765210578584441433100
    762455824445321460000
    456362437566225721000
    346727395167466636200
    376264249437445640130
    355741005312256721740
    276631235464026859510
    553441256720011462010
    344740146610002062000
    562693321440004482011
    655845643580012451001
    788300022940014370000
    400026500672455375110
    045146503363694184560
    184356512561438444630
    335167693155357545453
    115434343262743362540
    037465550114714174430
    214934511203245453220
    022626152361394561000
    063345134640001252020
    115535144100013351000
    014545944100006230001
    001553743100002031000
    011010300010102200000

The 147 windows never drawn are of three kinds:

- 80 over the six SRAMs, of the 103 windows that an SRAM covers by half or
  more. The SRAM is a black box with only its LEF pins, so such a window
  holds the pins and the signal and supply wires over the macro.
- 34 along the east edge beside and between the SRAM pairs (x above
  141.6 um).
- 33 in the logic area, mostly in the westmost column, the southmost row
  and a band at 110 to 135 um from the south edge in the west half.

A uniform draw of 131 windows from 651 would leave a given window
unchecked after 15 draws with a probability of 3.5%, about 23 windows;
147 were left. So, as at ``mdet``, the draw favours windows with more
layout, and further seeds add windows slowly. No stand-in check was run on
the windows never drawn: the full-die deck run tried at ``mdet`` gave no
result in two hours, and ``mdet3``'s die is 45% larger.
