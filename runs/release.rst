.. ===========================================================================
.. release.rst : release runs of the mdet and mdet3 macros
.. ===========================================================================

==========================
Run record: release 1.0
==========================

1 Run release-1
===============

A fresh clone of commit 81c2666, with an empty ``HOME`` and no build
folder, ran

::

    make release THREADS=8

in 75 minutes. ``make release`` runs ``make signoff`` with the release bars
(``signoff run signoff/mdet.toml --release -j 4``), which rebuilds every
stage, the GDS, the hand-off views and the pictures and then runs the
project's own checks, and afterwards the hand-off checks with their faults.
The synthesis netlist and the final DEF came out byte-identical to those of
run ``signoff-7``. The lines below are taken from its log.

::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS mdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECK sorter_loop PASS setup SS/hold SS/hold FF slack in ps: lane 0 119.1/57.4/23.1, lane 1 94.1/61.0/24.7
    OWN CHECKS PASS
    CHECK model_SS PASS optimistic/pessimistic worst in ps: setup +0.3/+10.6, hold +1.7/+12.6, output_max -0.0/+1.1, output_min +0.6/+0.7, latency_min -1.0/+1.1, latency_max -0.1/+0.7
    CHECK model_FF PASS optimistic/pessimistic worst in ps: setup +0.5/+4.1, hold +1.9/+7.3, output_max -0.1/+1.0, output_min +0.6/+0.2, latency_min -0.5/+0.9, latency_max -0.3/+0.8
    ABSTRACT CHECK PASS
    FLOORPLAN CHECK PASS
    CHECK sdc PASS 2 files stand alone
    PASS abstract check refuses a pin on the east edge and obstructions over the supply pins
    PASS sdc check refuses the fault: no file or folder named /opt/signoff/sdc.tcl
    PASS model_SS check refuses the fault: figures: [1-9][0-9]* optimistic
    RELEASE PASS build/mdet/handoff

The release bars found nothing open, and the record check held all 23
figures within 2% of ``runs/signoff.csv``. The figures are those of
``signoff-7``: setup +56.7 ps (func, SS) and +4,748.2 ps (shift), hold
+25.9 ps at SS and +6.6 ps at FF, static drop 1.23% on VDD, 57.8 mW at TT,
30/30 and 20/20 mutants, lines 99.87% and branches 99.74%.

Of the views, the abstract, the netlist, both constraint files and both
timing models had the same checksums as a build of the same layout three
hours earlier, but the GDS and the SPEF did not: the GDS held the time of
streaming in every structure, and the SPEF its ``*DATE`` line. Commit
93084fe writes the GDS without timestamps and the SPEF with the date of the
last commit, and two builds of the views from it gave equal checksums
(``make gds handoff`` twice, the GDS removed in between).

2 Run release-2: release 1.0
============================

A fresh clone of commit 93084fe, with an empty ``HOME`` and no build
folder, ran ``make release THREADS=8`` in 76 minutes, with the same result
as ``release-1``: ``SIGNOFF PASS mdet: 29 passed`` with the release bars,
the record check within 2% on all 23 figures, ``OWN CHECKS PASS``, both model
checks, the abstract, floorplan and SDC checks and their three faults, and
``RELEASE PASS``. The synthesis netlist and the final DEF are those of
``signoff-7``. The table below gives the checksums of the views of release
1.0 (``build/mdet/handoff/SHA256SUMS``).

=================== ================================================================
View                sha256
=================== ================================================================
``mdet.gds``        8d91b45d3f5258a644882760c5a6e9164a34cb600592a9b44fb5ad5147a4ca6d
``mdet.lef``        168b4fd7995ed606a6f2b564fd7c657498911ad5e8a1dd797d0dbb3ab0994a65
``mdet.v``          e4cfc1e223db936cfed6bf4e2ecc164c5b1fd4c1bebd0ab9cec79b2d467f83a2
``mdet_func.sdc``   d2140379c3cfb93b311f9a2ca283d8eb4fd99455bc973b78605f920253788771
``mdet_shift.sdc``  5764ea66a9c210c70df6aca72e69abaf045218a97a74c47277d7035442afeefa
``mdet_SS.lib``     cb85fc052060974c553fc02306a14f17e170919a3e6b0f2fdf071526dad43554
``mdet_FF.lib``     c46dfc226af7c8bf705b249c869decdc7fa6d1074462def67ff6937edbd54fff
``mdet_rcmax.spef`` 2dd8e3ba6eb1ff2817b7d3b364a859f58ff03179c7e35c70c9db891a8c90fb76
``mdet_rcmin.spef`` 2dd8e3ba6eb1ff2817b7d3b364a859f58ff03179c7e35c70c9db891a8c90fb76
=================== ================================================================

The GDS equals the one of a build of the views in another checkout, and
every view but the SPEF equals those of ``release-1``; the SPEF differs
only in its ``*DATE`` line, which now carries the date of the commit.

The SPEF carries the date of the commit that it is built from, so a later
commit rebuilds it with another ``*DATE`` line. The table below gives its
checksum with that line taken out. Put back with the date of commit
93084fe (14:03:14 Friday December 25, 2026), a rebuilt SPEF gives the
checksum of the table above.

=================== ================================================================
View, no date       sha256
=================== ================================================================
``mdet_rcmax.spef`` 6c553949b81be11dfd27533628e1b420c60d9043e962f21b307b1a34990f1403
``mdet_rcmin.spef`` 6c553949b81be11dfd27533628e1b420c60d9043e962f21b307b1a34990f1403
=================== ================================================================

``make check-release-views`` rebuilds the views of ``mdet`` as far as its
stages' inputs have changed and compares each with these tables
(``scripts/check_release_views.py``).

3 Run release-views-1: release 1.0 rebuilt after the derivative
================================================================

The derivative ``mdet3`` changed shared files: the top's declaration (now
selected by the define ``MDET3``), the synthesis and equivalence scripts of
the tool layer, the make settings, the sign-off configuration (split into
``mdet.toml`` and the shared ``mdet_common.toml``), the stage reports and
the own checks. CI's step ``release-views`` on a clean checkout of commit
ca0da6c rebuilt ``mdet`` from synthesis to its views and compared them with
the tables above:

::

    PASS mdet.gds           8d91b45d3f5258a644882760c5a6e9164a34cb600592a9b44fb5ad5147a4ca6d
    PASS mdet.lef           168b4fd7995ed606a6f2b564fd7c657498911ad5e8a1dd797d0dbb3ab0994a65
    PASS mdet.v             e4cfc1e223db936cfed6bf4e2ecc164c5b1fd4c1bebd0ab9cec79b2d467f83a2
    PASS mdet_rcmax.spef    6c553949b81be11dfd27533628e1b420c60d9043e962f21b307b1a34990f1403 (without *DATE)
    CHECK release_views PASS 9 views equal the release record

Every view of release 1.0 is unchanged, so its layout and its sign-off
stand. The fault step of the same CI run refused a copy of the views with
one changed line in the abstract.

4 Run signoff-8: release 1.0 signed off again
==============================================

Because shared files changed, ``make signoff THREADS=4`` was run again on
``mdet`` at commit ad671f5 (50 minutes). No stage was rebuilt, since every
stage's inputs kept their content. It gave ``SIGNOFF PASS mdet: 29 passed``,
with the record check holding all 25 items within 2% of
``runs/signoff.csv``, and ``OWN CHECKS PASS``:

::

    PASS  record       25 of 25 items passed
    SIGNOFF PASS mdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECK scan_shift PASS chains 8484/8485/8485/166 of 25620 scan flops shift through
    CHECK sorter_loop PASS setup SS/hold SS/hold FF slack in ps: lane 0 119.1/57.4/23.1, lane 1 94.1/61.0/24.7
    OWN CHECKS PASS

Setup is +56.7 ps and hold +6.6 ps at FF, as in ``signoff-7``.

5 Run release-1.1: release 1.1
==============================

Release 1.1 is ``mdet3``, the three-lane macro. A fresh clone of commit
6a75cd0, with an empty ``HOME`` and no build folder, ran

::

    make release BLOCK=mdet3

in 1 hour 56 minutes (sign-off with ``-j 3``, 77 minutes of it). It rebuilt
every stage from synthesis to the GDS, the nine views and the pictures,
then ran sign-off with the release bars, the project's own checks, and the
hand-off checks with their faults. The synthesis netlist, the final DEF and
the GDS came out byte-identical to those of run ``signoff-mdet3-2``, and
the pictures equal the committed ones. The lines below are taken from its
log.

::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS mdet3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    CHECK scan_shift PASS chains 7392/7392/7392/7392/7392/166 of 37126 scan flops shift through
    CHECK sorter_loop PASS setup SS/hold SS/hold FF slack in ps: lane 0 144.9/60.6/24.9, lane 1 144.6/60.7/25.2, lane 2 150.2/57.7/23.3
    CHECK vt_share PASS SLVT 5.05 % of 149006 standard cells (limit 25 %)
    CHECK utilization PASS start 52.99 % after the scan swap (target 53 %, within 1 point), 55.76 % in mdet3.def
    OWN CHECKS PASS
    CHECK model_SS PASS optimistic/pessimistic worst in ps: setup +0.2/+14.3, hold +1.4/+2.0, output_max -0.0/+0.7, output_min +0.2/+0.4, latency_min -0.2/+1.0, latency_max -0.2/+0.2
    CHECK model_FF PASS optimistic/pessimistic worst in ps: setup +0.2/+9.3, hold +1.5/+1.7, output_max -0.2/+0.6, output_min +0.2/+0.3, latency_min +0.3/+0.5, latency_max -0.2/+0.2
    ABSTRACT CHECK PASS
    FLOORPLAN CHECK PASS
    CHECK sdc PASS 2 files stand alone
    PASS abstract check refuses a pin on the east edge and obstructions over the supply pins
    PASS sdc check refuses the fault: no file or folder named /opt/signoff/sdc.tcl
    PASS model_SS check refuses the fault: figures: [1-9][0-9]* optimistic
    RELEASE PASS build/mdet3/handoff

The goals check held the die area of 63,910.0 um2 to the locked goal of
63,860 to 63,960 um2, with the throughput goals, and the record check held
all 25 recorded figures within 2% of ``mdet3``'s row of
``runs/signoff.csv``. The lock check was not applicable in the clone,
which has no copy of the locked limits beside it; the same check passed at
both levels in the working checkout at commit 508dfa0, where the locked
``mdet3.limits.toml`` was copied in. The figures equal those of
``signoff-mdet3-2``: setup +47.4 ps (func, SS) and +4,737.9 ps (shift),
hold +23.5 ps at SS and +8.4 ps at FF, static drop 1.38% on VDD and 1.22%
on VSS, 84.5 mW at TT, 29/30 and 20/20 mutants with survivor 9, lines
99.87% and branches 99.74%. The run peaked at 18.2 GB in one process.

Before the release, the hand-off checks and their faults were run in the
working checkout on the same layout with the parasitics of
``signoff-mdet3-2`` (run ``handoff-mdet3``, commit 508dfa0, 12 minutes),
with the same figures.

The table below gives the checksums of the views of release 1.1
(``build/mdet3/handoff/SHA256SUMS``).

==================== ================================================================
View                 sha256
==================== ================================================================
``mdet3.gds``        76856e10684209228951d7f20585750e00255ea83afabf2ff3e7161dd3b9dd85
``mdet3.lef``        faa3c04a5d43e08fa538b92568c8c0da20300541745ddcc66e2f3c14790e134a
``mdet3.v``          6c6785ae329992bdbfbf6f3de98f6ab7d23c912f5b4e0125527d31779f70b48a
``mdet3_func.sdc``   a27b31b3d1f55fd1b5c1db428e7ce1c2ce3057b111d8ee0ae7a7b70720449942
``mdet3_shift.sdc``  f29d0fb2187fb21b062fb3eb99bcd857a14fc21b6ad065ed55e23341cb2b560e
``mdet3_SS.lib``     47839df51464cebcd8b5be1a1652860193b14230eb3153bb67f31418ec140415
``mdet3_FF.lib``     6915dc688009ca56e49d3a899ef5a40b823d3eb86f1aa34aca45fbe22c4fb524
``mdet3_rcmax.spef`` 1a7f026f26b892295d5c10870d6e14d487d77f377e57871a45b70c015d4f6e22
``mdet3_rcmin.spef`` 1a7f026f26b892295d5c10870d6e14d487d77f377e57871a45b70c015d4f6e22
==================== ================================================================

Every view but the SPEF equals the views built in the working checkout
from the layout of ``signoff-mdet3-2``; the SPEF differs only in its
``*DATE`` line, which carries the date of the commit that it is built from.
Without that line, the SPEF of the release run and that of the working
checkout give the checksum below.

==================== ================================================================
View, no date        sha256
==================== ================================================================
``mdet3_rcmax.spef`` 8168941250e460c7949d5445c12394951fcab29558f4e4828d0c5d0a9a16b241
``mdet3_rcmin.spef`` 8168941250e460c7949d5445c12394951fcab29558f4e4828d0c5d0a9a16b241
==================== ================================================================

Release 1.0's views are unchanged by release 1.1: ``make
check-release-views`` matched all nine after the release's changes.

6 Run release-1.2: release 1.2
==============================

Release 1.2 keeps the layout of release 1.1 and adds timing models of the
scan shift mode. A fresh clone of commit 33ef040, with an empty ``HOME``,
no build folder and the locked limits beside it, ran

::

    make release BLOCK=mdet3

in 1 hour 59 minutes. It rebuilt every stage from synthesis to the GDS,
the eleven views and the pictures, then ran sign-off with the release
bars, the project's own checks, and the hand-off checks with their faults,
the shift models included. The release target then checked the views
against section 5. The lines below are taken from its log.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS mdet3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECK scan_shift PASS chains 7392/7392/7392/7392/7392/166 of 37126 scan flops shift through
    CHECK sorter_loop PASS setup SS/hold SS/hold FF slack in ps: lane 0 144.9/60.6/24.9, lane 1 144.6/60.7/25.2, lane 2 150.2/57.7/23.3
    OWN CHECKS PASS
    CHECK model_SS PASS optimistic/pessimistic worst in ps: setup +0.2/+14.3, hold +1.4/+2.0, output_max -0.0/+0.7, output_min +0.2/+0.4, latency_min -0.2/+1.0, latency_max -0.2/+0.2
    CHECK model_FF PASS optimistic/pessimistic worst in ps: setup +0.2/+9.3, hold +1.5/+1.7, output_max -0.2/+0.6, output_min +0.2/+0.3, latency_min +0.3/+0.5, latency_max -0.2/+0.2
    CHECK model_shift_SS PASS optimistic/pessimistic worst in ps: setup +0.4/+14.3, hold +1.4/+2.0, output_max -0.0/+0.7, output_min +0.2/+0.4, latency_min -0.2/+1.0, latency_max -0.2/+0.2
    CHECK model_shift_FF PASS optimistic/pessimistic worst in ps: setup +0.2/+9.3, hold +1.5/+1.7, output_max -0.2/+0.6, output_min +0.2/+0.3, latency_min +0.3/+0.5, latency_max -0.2/+0.2
    PASS model_SS check refuses the fault: figures: [1-9][0-9]* optimistic
    PASS model_shift_SS check refuses the fault: setup rst_n: layout .* optimistic
    CHECK release_views PASS 9 views equal the release record
    RELEASE PASS build/mdet3/handoff

The lock check was applicable and passed. Every figure of sign-off's
report equals that of ``release-1.1`` except the bench's simulation time,
and the synthesis netlist and the final DEF are byte for byte those of
``release-1.1``. The committed pictures were drawn again unchanged.

The shift models were first checked in the working checkout on the layout
of ``signoff-mdet3-2``, with its parasitics (run ``handoff-shift-1``,
commit be0b6ec), with the figures above. There the functional slow model
was refused in place of the shift one, 620.2 ps optimistic at the setup of
``rst_n`` and 358.8 ps at ``hresetn``, which ``test_mode`` takes past their
synchronizers. A probe that required ``ahb_hburst`` to be timed, which
shift mode leaves untimed on both sides, failed the check at that port,
and so did one that named ``scan_en``, which has no port delay. A slow
shift model written from the kit's own sequential libraries equalled,
byte for byte, one written from copies without the clock gate condition.

The table below gives the checksums of the views of release 1.2
(``build/mdet3/handoff/SHA256SUMS``). The nine views of release 1.1 equal
the checksums of section 5, the SPEF without its ``*DATE`` line.

======================== ================================================================
View                     sha256
======================== ================================================================
``mdet3.gds``            76856e10684209228951d7f20585750e00255ea83afabf2ff3e7161dd3b9dd85
``mdet3.lef``            faa3c04a5d43e08fa538b92568c8c0da20300541745ddcc66e2f3c14790e134a
``mdet3.v``              6c6785ae329992bdbfbf6f3de98f6ab7d23c912f5b4e0125527d31779f70b48a
``mdet3_func.sdc``       a27b31b3d1f55fd1b5c1db428e7ce1c2ce3057b111d8ee0ae7a7b70720449942
``mdet3_shift.sdc``      f29d0fb2187fb21b062fb3eb99bcd857a14fc21b6ad065ed55e23341cb2b560e
``mdet3_SS.lib``         47839df51464cebcd8b5be1a1652860193b14230eb3153bb67f31418ec140415
``mdet3_FF.lib``         6915dc688009ca56e49d3a899ef5a40b823d3eb86f1aa34aca45fbe22c4fb524
``mdet3_shift_SS.lib``   17ed351fb25a7cf33483bc2ce37264c31439cb3e198233409bf722de14e9cd58
``mdet3_shift_FF.lib``   1f0d4bf77f5437696f46fcd9299c37e0df78130c85ded150d26720227b50d82e
``mdet3_rcmax.spef``     8840a1b0df21c378b5079801565b9d5e3f2970b31b2a4a3552d2bbb1b4d0277d
``mdet3_rcmin.spef``     8840a1b0df21c378b5079801565b9d5e3f2970b31b2a4a3552d2bbb1b4d0277d
======================== ================================================================

The SPEF of release 1.2 carries the date of commit 33ef040. Without that
line its checksum is that of section 5.

======================== ================================================================
View, no date            sha256
======================== ================================================================
``mdet3_rcmax.spef``     8168941250e460c7949d5445c12394951fcab29558f4e4828d0c5d0a9a16b241
``mdet3_rcmin.spef``     8168941250e460c7949d5445c12394951fcab29558f4e4828d0c5d0a9a16b241
======================== ================================================================

Release 1.0's views are unchanged by release 1.2: ``make
check-release-views`` matched all nine in the working checkout once the
hand-off script had gained the shift models, and CI runs it on every
landing.
