.. ============================================================================
.. steady_intervals.rst : steady intervals of short batches
.. ============================================================================

Run record: steady intervals of short batches
=============================================

1 Finding
=========

The interface specification (section 8) stated that ``mdet3`` takes
batches of 4 offered back to back at 34 cycles a vector, and the bench's
``sizes`` run held that figure. The run offered 8 batches of 4 and
measured the 6 gaps between the last vectors of the second and the eighth
batch. Those 24 vectors lie in the start-up, where the running mean passes
near 34 whatever the steady rate, and the gaps there (190, 60, 177, 171,
60, 189, 159) do not repeat in threes as the bench record of run
``bench-mdet3`` assumed. The check therefore passed on a window that could
not see the steady state.

2 Measurement
=============

Each stretch of equal batches in the ``sizes`` run now starts from an idle
block at turn phase 0, after a history of other batches. It runs 24
batches of warm-up and a window of 200 gaps between batches. The run finds
the shortest period, at most 50 batches, with which the gaps repeat
throughout the window, and takes the mean over the window's whole periods.
A window without such a period fails the run. Batches of 4 are measured
from idle, after 10 batches of 1 and after 10 batches of 12, and each
size's figure is its slowest steady state. Every random start reaches the
same stretches, so seeds 1 and 7 gave the same figures.

On the unchanged design, with 34 still stated, the run failed at
``mdet3`` (run ``sizes-1``, commit 0148f29)::

    batches of 4 after idle: 34.378 cycles a vector, gaps repeat every 37 batches
    batches of 4 after 10 batches of 1: 34.378 cycles a vector, gaps repeat every 37 batches
    batches of 4 after 10 batches of 12: 35.000 cycles a vector, gaps repeat every 3 batches
    FIGURE interval_size4 35.00
    ERROR ... batches of 4 back to back take up to 35.000 cycles a vector, 34 stated at 3 lanes

A scratch copy of the bench with a window of 100 gaps, which admits
periods up to 25 batches, failed the two stretches that repeat every 37
batches with "the gaps between batches do not repeat in the window", so
a window too short for the steady state is refused.

3 Histories
===========

A probe outside the tree, a copy of the bench that took the history and a
start gap of 0 to 21 cycles from plusargs, ran 26 histories (none, 1 to 10
batches of one size, and five mixed ones) at 8 start gaps before 300
batches of 4 (run ``sizes-1``). At ``mdet3`` it found three steady states
and no other. Batches of 1, 6 and 12, and every size at ``mdet``, reached
one steady state from every history.

The table below lists them with the histories that reached each.

============== ============ ================================================
Cycles/vector  Period       Histories, with the start gaps that reached it
============== ============ ================================================
34.378         37 batches   none, batches of 1 or of 4 (every gap), one
                            batch of 6 (2 of 8 gaps)
34.412         34 batches   batches of 6 or 12 (6 of 8 gaps), 12 then 1,
                            1 then 12, 6 then 1 (every gap)
35.000         3 batches    two or more batches of 6, batches of 12
                            (2 of 8 gaps)
============== ============ ================================================

With the bench itself, batches of 4 after 10 batches of 12 reached 35.000
when the history started at turn phase 0, 1 or 11, and 34.412 at the nine
other phases. From idle and after batches of 1 every phase gave 34.378.

4 Decision
==========

The design is unchanged. Two batch slots hold a batch from its header to
its last vector's level-0 turn, so a batch of 4 cannot cover that time
with its own vectors, and the dispatch settles into one of the steady
states above. The specification now gives the slowest, 35 cycles, as the
figure for batches of 4 at ``mdet3``, and the README lists it as a miss
against the lane limit of 32. The other figures were already right.

The table below gives the figures of the ``sizes`` run before and after
the change (runs ``signoff-mdet3-2``, ``signoff-7`` and ``sizes-1``).

========== ========== ========== ========== ========== ==========
Batch size ``mdet``   ``mdet``   ``mdet3``  ``mdet3``  Stated
           before     after      before     after      ``mdet3``
========== ========== ========== ========== ========== ==========
1          108.00     108.00     108.00     108.00     108
4          48.00      48.00      34.00      35.00      35
6          48.00      48.00      32.00      32.00      32
12         48.00      48.00      32.00      32.00      32
========== ========== ========== ========== ========== ==========

5 Sign-off
==========

The whole sign-off of ``mdet3`` with the corrected run, on the release
layout rebuilt byte for byte, passed (run ``signoff-mdet3-3``, commit
2a9b721, three jobs)::

    PASS  bench        16 of 16 items passed, 5246 s
    PASS  gatesim      24 of 24 items passed, 7916 s
    PASS  mutants      2 of 2 items passed, 10197 s
    SIGNOFF PASS mdet3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals ``release-1.2``'s except ``bench_interval_size4`` (35)
and the simulation time of the 12 runs, 17.3 s against about 7 s. The
``sizes`` run takes 80 to 120 s on the synthesis netlist and 740 to 780 s
on the final netlist, so the whole sign-off took 10,227 s against about
4,800 s before. At ``mdet`` the bench passed 12 of 12 and gatesim 24 of 24
in 2,167 s (run ``bench-mdet-2``), with the figures unchanged. A clean
checkout of 8399ad3 passed CI's 22 steps in 27 min 49 s, beside the
sign-off.

6 Not run
=========

- No proof bounds the steady state. A history that was not tried could
  settle slower than 35.00 cycles.
- Only ``in_valid`` and ``out_ready`` held high were measured. Gaps in the
  source or a stalled sink give other intervals, which the specification
  does not state.
- Batches of 2, 3, 5 and 7 to 11 were not measured in the steady state.
- The whole sign-off of ``mdet`` was not repeated with the corrected run.
  Its bench and gatesim ran in ``bench-mdet-2``, and CI runs its bench,
  mutants and coverage.
