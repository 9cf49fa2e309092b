.. ===========================================================================
.. mutant_mdet3.rst : the surviving clock gate mutant at mdet3
.. ===========================================================================

=================================================
Run record: inverted clock at a residual register
=================================================

1 Survivor
==========

The mutant check at ``mdet3`` on commit ``e8f2ec2`` (run ``mutants-mdet3``)
caught 29 of 30 drawn mutants and 20 of 20 in control logic. The survivor
inverts the clock at the ``CLK`` pin of one enumerator clock gate:

::

    PASS  mutants      2 of 2 items passed, 606 s
            note: survivor 9 (all): rtl/mdet_icg.v:11: g_lane[0].u_lane.g_record[0].u_resid.g_queue[0].u_icg.clk
                  inverted at pin CLK of g_lane[2].u_lane.u_enum.g_set[0].g_entry[4].u_residual_icg.u_cell

The gate clocks ``entry_residual`` of entry 4 in parent set 0 of lane 2.
With its clock inverted, the gate's latch opens while ``clk`` is high and
its output rises at the falling edge. The register therefore takes the same
``residual_in`` as before, under the same enable, half a cycle early. Both
the enable (``residual_hit | rst``) and ``residual_in`` come from registers
on ``clk``, so they hold over the whole cycle and the register agrees with
the clean design again at every rising edge.

2 Reachability
==============

The early value can only be seen by logic that samples the register at the
rising edge that ends its write cycle. The register's one reader is
``pop_residual``, which ``s1_residual`` takes when ``pop_set`` is 0 and
``pop_parent`` is 4. A write needs ``residual_hit``, which decodes set 0
as ``load_set[1:0]`` or ``load_set[3:2]``. Each lane keeps ``pop_bank``
and the two halves of ``load_bank`` a permutation of the three sets: reset
gives 0, 1 and 2, and every turn end swaps ``pop_bank`` with one loading
bank. A set is therefore never popped in a cycle in which it is written,
and no schedule can read the entry in its write cycle. A read in the cycle
after a write sees the same value in both designs. This happens at entry
11, whose residual is written at step 23 of its slot's turn, one cycle
before its set starts to pop.

Resets were checked too. In functional mode the core reset changes at a
rising edge, and both designs write the entry in every reset cycle with
the same last value. In test mode the reset follows ``rst_n``, which the
bench moves at a falling edge, so the inverted gate can take one write
more or fewer at the end of a reset. That value is never read, because
after a reset a parent is popped only after the turn that enumerated it,
and that turn writes its residual first.

The mutation therefore changes no output in zero-delay simulation from a
reset with ``scan_en`` low, and no functional test can catch it. With
``scan_en`` high every gate is open and the early write would show, but
functional traffic is not defined in that state and the bench holds
``scan_en`` at 0. The mutant is left as a survivor, and neither the RTL
nor the bench was changed.

3 Evidence from a scratch copy
==============================

A scratch copy of the RTL outside the repository was simulated with the
bench, built with sign-off's simulator options and random start values
(seed 1). It adds three things:

- a clock gate cell model that inverts ``CLK`` at the instances that a
  plusarg names, as sign-off's mutated netlist does (``clk ^ on[9]``);
- a monitor on every enumerator entry that counts, after the first reset
  and outside reset, residual writes to a set in the cycle it is popped,
  writes to an entry in the cycle a valid pop reads it, reads in the cycle
  after a write, and valid reads of an entry not written since the last
  reset;
- a digest of every top-level output at every edge of ``clk`` and
  ``hclk``, so that an output that differs in any cycle, valid or not, is
  seen.

The table below gives the monitor's totals over the 12 runs of the clean
copy. The same monitor applied to the list registers, which a pop reads
and shifts in one cycle by design, counts every valid read, which shows
that the monitor sees a same-cycle read where one exists.

=============================================== =========== ===========
Count over all entries, 12 runs                 ``mdet3``   ``mdet``
=============================================== =========== ===========
Residual writes                                 172,015     166,281
Valid residual reads                            202,190     195,510
Writes to a set in the cycle it is popped       0           0
Writes in the cycle a valid pop reads the entry 0           0
Valid reads in the cycle after a write          37          37
Valid reads with no write since the reset       0           0
List registers read in their update cycle       202,190     195,510
=============================================== =========== ===========

The 37 reads in the cycle after a write are all at entry 11 in the ``ties``
run. Entry 4 of set 0 in lane 2 alone was written 1,328 times and read
1,501 times by valid pops at ``mdet3``, none of them in its write cycle.
With the survivor's gate inverted, all 12 runs pass and every output digest
equals the clean copy's.

4 Same mutation elsewhere
=========================

Each residual clock gate was then inverted alone, in every lane, set and
entry. The table below also gives other clock gate kinds, each with all its
instances inverted together, to show how far the weakness reaches.

=============================================== ============== ============== ====================
Clock inverted at                               ``mdet3``      ``mdet``       Runs failing
=============================================== ============== ============== ====================
Each residual gate alone                        0 of 108       0 of 72        none, digests equal
Every residual gate together                    not caught     not caught     none, digests equal
List gate of entry 4, set 0 (lane 2 or 1)       caught         caught         10 of 12, 11 of 12
Every list gate together                        caught         caught         11 of 12
Vector gates (``u_vector_icg``)                 not caught     not caught     none, digests equal
R column gates (``u_r_icg``)                    not caught     not caught     none, digests equal
Pop queue gates (``g_queue[*].u_icg``)          not caught     not caught     none, digests equal
Record data gates (``u_data_icg``)              caught         caught         11 of 12
Record update gates (``u_update_icg``)          caught         caught         11 of 12
=============================================== ============== ============== ====================

An inverted clock escapes wherever the gated register is written a cycle or
more before every read. The residual, vector, R column and pop queue
registers are all of this kind, so any mutant drawn there survives in the
same way. The list, data and update registers are read in their write
cycle and such mutants are caught.

5 Sign-off runs
===============

Both levels were run on commit ``e8f2ec2`` with the commands below, each in
its own output folder. The bench was not changed, so these runs stand for
both before and after.

.. code-block:: sh

    signoff run signoff/mdet3.toml --only mutants  -j 2 --out build/signoff/mutants-mdet3
    signoff run signoff/mdet.toml  --only mutants  -j 2 --out build/signoff/mutants-mdet
    signoff run signoff/mdet3.toml --only coverage -j 2 --out build/signoff/coverage-mdet3
    signoff run signoff/mdet.toml  --only coverage -j 2 --out build/signoff/coverage-mdet

The results are as follows.

================================== ======================= =======================
Figure                             ``mdet3``               ``mdet``
================================== ======================= =======================
Mutants caught, all                29 of 30 (2 equivalent) 30 of 30 (2 equivalent)
Mutants caught, control            20 of 20                20 of 20
Mutant check time                  606 s                   420 s
Line coverage                      99.874% (794 of 795)    99.874% (794 of 795)
Branch coverage                    99.741% (385 of 386)    99.741% (385 of 386)
================================== ======================= =======================

Both levels pass the bars of 26 of 30 and 14 of 20. The uncovered line and
branch at both levels is the ``default`` item of the ``step`` case in
``mdet_resid``, which no step from 0 to 23 reaches.

6 Residual property
===================

The argument of section 2 is now a property of the project: a parent set
is never popped (a survivor below level 0, whose residual the first stage
takes) in a cycle that writes a residual of the same set. It compares sets,
not entries, which is the stronger statement. The design was not changed.

The property is checked in three ways. The table below gives the runs
(run ``residual-1``, commits be2ff19 to 1404d6f, the last of which
moved the assertion into the simulation check's module with the same
results).

=================================== ============================================== ==============================================
Check                               Result                                         Fault, refused
=================================== ============================================== ==============================================
Enumerator unit bench               4,000 reads, 4,000 writes, none in the         a bench pop of the set that a root writes
(``make unit``)                     same set and cycle                             in the same cycle, once
Lane unit bench, both runs          90,697 and 91,452 reads, 76,923 and            (the same check module)
                                    77,570 writes, none in the same set and
                                    cycle
Top bench, 12 runs                  ``mdet3``: 202,190 reads and 172,015           a lane that keeps popping the set it
(``make check-residual``)           writes; ``mdet``: 195,510 and 166,281;         loads, caught in every lane
                                    none in the same set and cycle
Proof on one lane                   proved by k-induction at depth 3, with         the same lane without the helper
(``make check-residual-proof``)     the bank permutation as helper                 invariant: counterexample at step 6
                                    invariant, 5 s
=================================== ============================================== ==============================================

The simulation check (``tests/unit/enum_residual_check.sv``) is bound to
every enumerator and counts reads and writes, so a run that exercises
neither is reported as idle and not as a pass. Its write counts equal the
scratch monitor's of section 3. The proof takes one lane with every input
free after a reset in the first cycle, the SRAM read data free in every
cycle and every register behind a clock gate cut out and read as a free
value in each cycle, so that it holds for any content and any enable.
Its helper states that the
popping bank and the two loading banks are three different sets, which the
lane's swap at each turn end keeps. The property then follows, since a
write reaches only a loading bank. The fault run leaves the helper out, so
that the residual property itself must fail.

7 Vector, R column and pop queue properties
===========================================

Section 4 found three more gate kinds at which an inverted clock escapes.
Each now has the residual's property: what the gate writes is never read in
the cycle in which it is written. A read is counted only where the reader's
value is used, as section 6 counts a pop below level 0. The design was not
changed, and all three properties hold (run ``gates-1``).

The table below gives the registers behind each gate, their write enable,
and every reader with the condition under which its value is used. The
writes are taken at the gates' own enable pins, outside reset.

=========== ========================= ======================== ========================== ============================================
Gate kind   Gate                      Registers                Written                    Readers, and when their value is used
=========== ========================= ======================== ========================== ============================================
Vector      ``u_vector_icg`` in       ``vector_data``,         at a load into the slot    the root issue of the slot (top y into
            ``mdet_lane``, one a      ``vector_bslot``,        (``loading``)              stage 1, y[6] into the residual of entry
            slot                      ``vector_seq``                                      0), the turn start of a new root
                                                                                          (``boundary`` and ``root_issued``, batch
                                                                                          slot and entry number), and the slot's
                                                                                          level-7 record reads (``read_live_q`` and
                                                                                          ``read_root_q``, y[6:0] into ``data_z``)
R column    ``u_r_icg`` in            ``r_column``,            at the slot's turn start   enumerator stage 1 for a survivor of the
            ``mdet_lane``, one a      ``r_diag``               and at its root issue      slot (column), stage 3 for a survivor or
            slot                                                                          root of the slot (diagonal), and the record
                                                                                          path's products (``read_live_q``) above
                                                                                          level 0
Pop queue   ``g_queue[c].u_icg`` in   ``entry_valid``,         at phase c of the slot's   the parent read of an active turn at its
            ``mdet_resid``, 12 a      ``entry_parent``,        turn, whether pop c is     step of the access schedule
            record path               ``entry_symbol``,        valid or not               (``read_slot`` and ``turn_active``,
                                      ``entry_dist``                                      ``read_index`` equal to c)
=========== ========================= ======================== ========================== ============================================

A slot reads free only while it is idle or at level 0 and holds no vector
that waits for its root or is still read (``vector_valid``), and every
vector reader needs such a vector. The column address path also passes the
batch slot, but it takes ``load_bslot`` itself in a load cycle and never
reads the register then. The vector property therefore rests on the
unpacker loading only a slot that reads free. The turn-start write of an R
column falls where stage 1 and stage 3 carry only the other slot's work
and the record path reads nothing. A root issue comes only while the slot
is idle or at level 0, where neither stage carries work of the slot and
the record path's products are never used. Such a level-0 product is counted
apart and not as a read, because a root issue may overwrite the column
then. The pop queue property holds by construction, since the write of
entry c at phase c and its read at a later step of the schedule (step 1,
2, 3, 5, 7 and so on up to 20) are both functions of the turn phase.

Every property has reads in the cycle right after a write (a root issue
after its load, the turn's first survivor in stage 1 after a turn start,
entries 0 to 2 of the queue),
so any change that moves a read one cycle earlier breaks it. The faults
below do this.

The checks and the proofs were run with the commands below, the simulation
builds at four jobs.

.. code-block:: sh

    make -C tests/unit sorter enum enum-fault lane BUILD=$PWD/build/gates/unit THREADS=4
    make check-gated-reads             BLOCK=mdet3 THREADS=4
    make check-gated-reads             BLOCK=mdet  THREADS=4
    make check-gated-reads-fault       BLOCK=mdet3 THREADS=4
    make check-gated-reads-fault       BLOCK=mdet  THREADS=4
    make check-gated-reads-proof
    make check-gated-reads-proof-fault

The table below gives the reads and writes that each check counted. No
read fell in a write cycle in any run, at either level, and every check
instance saw reads and writes over the 12 runs.

=========== ============================== ==================== ====================
Property    Lane bench, two runs           ``mdet3``, 12 runs   ``mdet``, 12 runs
            (reads / writes)               (reads / writes)     (reads / writes)
=========== ============================== ==================== ====================
Residual    91,452 / 77,570 and            202,190 / 172,015    195,510 / 166,281
            90,697 / 76,923
Vector      8,344 / 1,262 and              19,301 / 3,005       18,807 / 2,865
            8,291 / 1,254
R column    138,876 / 11,375 and           306,821 / 33,347     296,848 / 29,025
            137,732 / 11,291
Pop queue   121,152 / 121,345 and          265,733 / 362,316    257,171 / 312,784
            120,204 / 120,426
=========== ============================== ==================== ====================

The residual counts equal those of section 6. The further counts of the
top bench runs are as follows.

================================================ =========== ===========
Count over 12 runs                               ``mdet3``   ``mdet``
================================================ =========== ===========
Vector reads in the cycle after a load           2,031       2,205
Loads into a slot that does not read free        0           0
R column reads in the cycle after a write        19,547      18,867
Level-0 products in an R column write cycle      860         1,370
Pop queue reads in the cycle after a write       66,717      64,498
================================================ =========== ===========

The proofs take one lane with the turn timer of the unpacker, a reset in
the first cycle and free inputs after it. Every register behind a clock
gate is cut out and read as a free value in each cycle, so a proof holds
for any content and any enable. The vector proof assumes a load only into
a slot that reads free. Two more proofs give that assumption: the unpacker
loads a slot only if it read free in the cycle before, out of reset, and
was not loaded then (three and two lanes), and the lane keeps such a slot
free until it is loaded. All were proved by PDR, the three properties in
2 s or less each and the whole target in 7 s.

Each fault is a patch applied to a copy of the RTL. The table below gives
the reads in a write cycle that the simulation checks counted over the 12
runs, and the step of each counterexample.

=============== ========================================= ======================== ===================
Check           Fault                                     Simulation check,        Proof on one lane
                                                          ``mdet3`` and ``mdet``
=============== ========================================= ======================== ===================
Vector          a slot reads free while its vector waits  13 and 10                step 3
                (``slot_free`` without ``vector_valid``)
Free slot lemma the same lane                             not run                  step 26
R column        an R column also loads at the other       11,604 and 11,917        step 14
                slot's turn start
Pop queue       parent reads of pops 0 and 1 swapped      3,783 and 3,602          step 27
Dispatch        the unpacker loads the other side of the  not run                  step 10
                slot that it found free
=============== ========================================= ======================== ===================

The first fault is refused by the R column check too (51 and 35 reads),
since a slot loaded again after its root issue issues a second root within
the same turn, whose column write meets stage 3 of the first. The first
three faults also fail 11, 10 and 11 of the 12 bench runs at ``mdet3``.

8 Open items
============

- Mutant 9 at ``mdet3`` survives and will survive any bench, now with the
  proof above as its cover. The same holds for an inverted clock at any
  residual, vector, R column or pop queue clock gate, so a later draw may
  leave another such survivor, which section 7 then covers.
- The proofs cover one lane with free inputs, the turn timer aside. They
  say nothing about ``scan_en`` high, where every gate is open.
- The vector proof rests on the unpacker's dispatch and the lane's free
  slot lemma, which are proved apart. Their joining into one statement at
  the top is an argument, and the bench runs check the assumption itself.
- The writes are taken at the gates' enable pins, but the readers are
  listed by hand in each check. A reader added to the RTL is not checked
  until its check lists it, and a use of level-0 products would need the R
  column check to count them as reads.
- The residual proof first took each gated clock as the clock itself,
  which loads every gated register in every cycle and does not cover a
  register that holds. It now cuts the gated registers as the proofs of
  section 7 do, and still succeeds by k-induction at depth 3; its fault
  run now fails at step 6 where it failed at step 17.
- CI runs the top bench checks at both levels, and their faults at
  ``mdet3`` only.
- The scratch monitor of section 3 and its cell model are not part of the
  bench; the check of section 6 covers the same counts.
