.. ===========================================================================
.. release.rst : release runs of the mdet macro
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
