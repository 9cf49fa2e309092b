.. ===========================================================================
.. bench_mdet3.rst : the bench at two and three lanes
.. ===========================================================================

=====================================
Run record: the bench at three lanes
=====================================

1 Runs
======

The bench, mutants and coverage were run at both levels on commit
``3175993``, each level in its own output folder:

.. code-block:: sh

    signoff run signoff/mdet3.toml --only lock,design,bench,mutants,coverage -j 2 --out build/signoff/m3-function
    signoff run signoff/mdet.toml  --only lock,design,bench,mutants,coverage -j 2 --out build/signoff/m2-function

The runs are listed as ``bench-mdet3`` and ``bench-mdet`` in the table of
runs. A first run of ``lock,design,bench`` at ``mdet3`` on the parent
commit ``4d49bc9`` passed all 12 bench runs as well.

2 Cause and fix
===============

The bench reads ``LANES`` from ``PARAMS`` and was already lane-neutral in
its stream, register and reset checks, so it passed at three lanes
unchanged. Its ``sizes`` run, however, held only batches of 6 and 12 to
``96 / LANES`` and printed the intervals of batches of 1 and 4 without
judging them. At two lanes that left only the one-vector batch unjudged,
but at three lanes batches of 4 also stay above the lane limit, so two of
the four sizes were never checked, and the specification gave the
two-lane table alone.

The ``sizes`` run now holds every size to the figure that the interface
specification (section 8) states for the lane count read from ``PARAMS``,
to within 0.005 cycle, and fails at a lane count with no stated figures.
``PARAMS`` must also give ``2 * LANES + 2`` output-buffer entries, which
was not checked before. The new checks were seen to fail on scratch copies
of the bench outside the repository, as the table below shows. The 99
cycles there are the plan's old estimate of 32n + 166 for one vector.

============================================ ==========================================
Scratch change                               Result
============================================ ==========================================
Two-lane figures used at ``mdet3``           ``sizes`` fails on batches of 4, 6 and 12
Batches of 1 and 4 held to 99 and 32 cycles  ``sizes`` fails on batches of 1 and 4
Buffer checked against ``2 * LANES + 3``     ``registers`` fails at ``mdet``
============================================ ==========================================

3 Results
=========

The table below compares the two levels. Simulation time is the sum of
the 12 runs' wall-clock time in the bench check.

================================== ================== ==================
Figure                             ``bench-mdet``     ``bench-mdet3``
================================== ================== ==================
Bench runs passed                  12 of 12           12 of 12
Simulation time, 12 runs           3.3 s              3.8 s
``PARAMS``                         0x62               0x83
Cycles a vector, ``workload``      48.00              32.00
Interval, batches of 1             108.00             108.00
Interval, batches of 4             48.00              34.00
Interval, batches of 6             48.00              32.00
Interval, batches of 12            48.00              32.00
Backpressure peak outstanding      7                  9
Mutants caught, all                0 of 30 (fail)     0 of 30 (fail)
Mutants caught, control            0 of 20 (fail)     0 of 20 (fail)
Line / branch coverage             99.87% / 99.74%    99.87% / 99.74%
================================== ================== ==================

The six gaps of batches of 4 in this run lie in the start-up, where the
mean passes near 34 cycles, and do not repeat in threes. The steady state
is 34.38 to 35.00 cycles, depending on the batches before them (run record
on steady-state intervals). The plan's estimate of about 32n + 184
cycles a slot gives 39 cycles for batches of 4, and the measured 108 for
one vector matches the estimate's 216-cycle hold.

4 Mutants
=========

Both runs fail the mutant check, where ``signoff-7`` caught 30 of 30 and
20 of 20 at ``mdet``. The lines below are from ``bench-mdet``, and
``bench-mdet3`` reports the same counts.

::

    FAIL  mutants      0 of 2 items passed, 2425 s
            fail all: 0 % (at least 85), 0 of 30 caught (2 others proved equivalent)
            fail control: 0 % (at least 70), 0 of 20 caught (0 others proved equivalent)
            note: survivor 9 (all): rtl/mdet_rst_sync.v:17: u_core_reset.u_sync.d stuck at 0

A core reset synchronizer stuck in reset cannot pass the bench, so the
mutants never reached the simulated design. Sign-off builds each mutant's
bench from the RTL files followed by the mutated copy of the top. Since
commit ``4d49bc9`` the top's file declares its module under the name given
by ``MDET_TOP``, and ``rtl/mdet.v`` then defines ``mdet`` (or ``mdet3``)
ahead of the mutated copy, so the unmutated top is simulated. With the name
written out, ``signoff-7`` caught every mutant. A scratch rebuild of the
``mdet`` mutant bench outside the repository, from sign-off's own build
command with ``rtl/mdet.v`` left out, failed ``workload`` for mutants 9
(``in_ready`` high in the core reset) and 5 (no transfer for 6000 cycles),
both of which had survived. The bench is not at fault. The top's
declaration was then written out for each level, selected by the define
``MDET3``, and the same check caught 30 of 30 and 20 of 20 at ``mdet`` and
29 of 30 and 20 of 20 at ``mdet3`` (record ``mutant_mdet3.rst``).

5 Not run
=========

- Gate-level simulation (``gatesim``) needs ``mdet3``'s synthesized and
  final netlists and is run by the full sign-off, so the 12 runs have not
  been timed on a netlist at three lanes.
- The project's scan shift, four-state and other own checks are not part
  of these runs.
- The ``sizes`` run covers batches of 1, 4, 6 and 12 only, and the
  specification states no other size. A scratch bench outside the
  repository at ``mdet3`` gave 54 cycles for batches of 2 and 36 for
  batches of 3, and 32 over whole gap patterns for 7 to 11. Batches of 5
  showed no short pattern in 15 gaps and averaged about 32.
