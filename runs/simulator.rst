.. ===========================================================================
.. simulator.rst : simulation steps moved to the team's simulator
.. ===========================================================================

=====================================================
Run record: simulation steps on the team's simulator
=====================================================

1 Finding
=========

The unit benches, the residual check and the scan shift check built their
benches with Verilator directly, although the team's simulator takes the
same options through its own build command and no failure of it had been
seen at these steps. Only the four-state reset ran on the simulator.

2 Change
========

The build command and its options now stand in the tool layer as
``VERILATE``. The unit Makefile includes it, and make passes it to the
gated reads script and to the scan shift check, which fail when it is
missing or cannot start. Sign-off's own runs of the top testbench stay in
Verilator, so ``tb/`` keeps building there too.

3 Comparison
============

Each step was run once with Verilator 5.046 on a copy of commit 0688482 and
once with the simulator on the working checkout, both with builds limited
to four jobs (run ``simulator-1``). Other runs shared the machine, so
the times are a guide only. The table below gives the result lines, which
are the same under both tools, and the times.

=============================== ================================================ =========== ==========
Step                            Result line under both tools                      Verilator   Simulator
=============================== ================================================ =========== ==========
``make unit``                   every bench passes, residual fault refused        21.8 s      2.5 s
``make -C tests/unit unit``     all seven benches pass, residual fault refused    63.2 s      3.2 s
``check-residual``, ``mdet3``   202,190 reads and 172,015 writes, none in the     90.7 s      12.2 s
                                same set and cycle
``check-residual``, ``mdet``    195,510 reads and 166,281 writes                  84.7 s      11.1 s
``check-residual-fault``        a lane that pops the set it loads is refused      91.8 s      3.5 s
Scan shift and faults,          7,392 x 5 and 166 of 37,126 flops flushed, both   1,505 s     73 s
``mdet3``                       faults refused
Scan shift and faults, ``mdet`` 8,484, 8,485, 8,485 and 166 of 25,620 flops,      839 s       56 s
                                both faults refused
=============================== ================================================ =========== ==========

Almost all of Verilator's scan shift time was its build of the netlist
(459 to 498 s a build at ``mdet3``, against 5 to 9 s). The simulations
themselves took 2.5 to 4.2 s under both tools.

Benches that draw their stimulus from ``$urandom`` count other totals,
because the two generators give other sequences, and pass as before. The
sorter bench pops 33,455 entries where it popped 33,487, the enumerator
meets 13,247 equal neighbours where it met 13,412, the unpacker runs 161
batches for 176 and the LLR bench 1,182 vectors for 1,383. The residual
fault of the enumerator bench is caught at set 1 where it was caught at
set 2, at the same time. The scan fault with a gate's test enable held low
shows 7,422 mismatches for 7,291 at ``mdet3`` and 4,336 for 4,236 at
``mdet``, on the same chains. The lane bench, which reads its cases from
files, and the residual check gave the same counts.

4 Not run
=========

The four-state reset targets already ran on the simulator and were not run
again. ``check-residual-fault`` was run at ``mdet3`` only. The simulator
passed every step, so no step keeps the open tool and the tool layer holds
no failure excerpt for it.
