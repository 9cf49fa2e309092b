.. ===========================================================================
.. plan.rst : Macerata-MDET block specification and plan
.. ===========================================================================

=============================
Macerata-MDET block plan
=============================

1 Design
========

Macerata-MDET is a K-best detector (K = 12) for 4x4 spatial multiplexing,
built as one flat ASAP7 hard macro named ``mdet``. Each vector is detected
over eight real levels by one detector lane. The parameter ``LANES`` (2 to
4) sets the number of lanes, and each lane finishes one vector every 96
cycles, so the block accepts one vector every ``96 / LANES`` cycles of the
983.04 MHz core clock. The ports, formats, registers and reset behaviour are
specified in the interface specification. This document gives the
structure, schedule, clocking, floorplan and budgets.

The block is flat because its size and six SRAMs fit one placement run, and
flat timing then reports the sorter loop of each lane directly.

2 Units
=======

The table below lists the units in data-flow order. Each is one module.

================ ================== ==========================================
Unit             Module             Contents
================ ================== ==========================================
Input unpacker   ``mdet_unpack``    input register, beat parser, framing,
                                    batch slots, turn timer, vector dispatch
R register file  ``mdet_rfile``     R of two batches, one column port a lane
Detector lane    ``mdet_lane``      slot schedule, vector registers, sorter,
                                    enumerator, two record paths, two SRAMs
Survivor sorter  ``mdet_sorter``    three 12-entry sorted banks
Enumerator       ``mdet_enum``      first-child pipeline, three parent sets
Record path      ``mdet_resid``     pop queue, SRAM schedule, residual update
LLR generator    ``mdet_llr``       per-slot bit minima, LLR scale and clip,
                                    in-order output buffer, output register
Register block   ``mdet_ahb``       AHB-Lite slave on ``hclk``, exchange with
                                    the core, configuration and counters
Wrappers         ``mdet_sram``,     one ``fakeram7_64x256``, one ICG cell,
                 ``mdet_icg``,      a two-flop synchronizer, a reset
                 ``mdet_sync``,     synchronizer with test bypass
                 ``mdet_rst_sync``
================ ================== ==========================================

3 Lane schedule
===============

3.1 Turns
---------

A lane holds two vectors in slots A and B, which take turns of 12 cycles.
The turn timer (``phase`` 0 to 11 and ``side``) is in the unpacker and is
shared by every lane, so all lanes are aligned. In each turn the sorter pops
exactly one survivor a cycle (phases 0 to 11) for the slot whose turn it is,
at that slot's current level. A vector takes eight of its slot's turns, one
a level, so a slot turns over every 192 cycles and a lane finishes a vector
every 96 cycles.

A slot is free for a new vector when its vector register is empty and it
holds no vector or its vector is at level 0. The unpacker loads a vector
into the free slot whose level-7 turn comes first (the current side while
the phase is 9 or less, else the other side), the lower lane on a tie. The
root of the new vector enters the first-child pipeline in the first cycle
of phases 1 to 11 of a turn of its slot in which the slot is free, and the
vector pops level 7 in the next turn of its slot. The output order does not
depend on this choice, because the output buffer drains in acceptance
order.

A slot copies its vector's modulation from the batch slot when the root
issues, and each record path latches the R column of its level at its turn
start and keeps it for the 24 cycles of its accesses, so a batch slot can be
freed, and refilled, at the end of its last vector's level-0 turn.

3.2 Survivor sorter
-------------------

Each bank holds up to 12 entries sorted by the 20-bit key (distance, parent
index), with a valid bit. The popping bank pops entry 0 every cycle and
inserts, in the same cycle, the popped parent's next child from the
popping parent set. The insertion compares the new key with every entry in
parallel, and entries move by one place at most. This pop-to-pop loop is the
block's critical loop. It holds no multiplier and no SRAM access, and it has
no timing exception.

Each first child that the first-child pipeline delivers enters the loading
bank of its slot by the same sorted insertion. Three banks are needed: one
pops, the other slot's next list waits (and still receives its last
arrivals), and the popping slot's next list loads. At each turn start the
loading bank of the slot whose turn begins becomes the popping bank, and the
bank that has just popped is cleared and becomes that slot's loading bank.
A popped entry whose valid bit is low is an empty pop. It produces no
record, no child and no candidate.

3.3 Enumerator
--------------

Three parent sets rotate with the three banks. A set entry belongs to one
parent and holds its children sorted by (distance, symbol), up to eight of
(16-bit distance, 3-bit symbol), the number still unpopped, and the
parent's residual for the level below its children (``e2``). When a parent
is popped its first remaining child becomes the survivor, and its next one
is inserted into the bank.

The first-child pipeline takes one new parent a cycle: each survivor popped
at levels 7 to 1, and the root of a new vector. For a popped survivor it
first forms the residual of the survivor's own level, ``e1 = e2[p] -
R[l-1][l] * v``, then the metric of every symbol of level ``l - 1`` from
the shared terms ``z*z``, ``z*R`` and ``R*R`` (interface specification,
section 6.2), adds and saturates the distances, and sorts the eight
children with a sorting network. It writes the sorted list into the entry
of the loading set whose index is the survivor's pop index, and inserts the
first child into the loading bank. Its latency is below 12 cycles, so the
last survivor of a turn has its list before its slot's next turn.

3.4 Records and SRAMs
---------------------

Each slot has its own SRAM and record path, because the two slots' accesses
overlap in time. A record holds the path symbols (3 bits a level, bits
23:0) and the residuals ``z[0]`` to ``z[6]`` (18 bits each, bits 149:24).
The distance is carried by the pop, not the record. Parents and children
lie in the two halves of the SRAM, which swap at every level.

One level of one vector needs 12 parent reads and 12 child writes, which
share the slot's SRAM over 24 cycles. The record path queues the pops and
uses a fixed pattern of accesses, counted in cycles from the slot's turn
start ``T``:

============== ========================================================
Access         Cycles after T
============== ========================================================
Reads, pop c   1, 2, 3, 5, 7, 9, 11, 13, 15, 17, 19, 20
Writes, pop c  4, 6, 8, 10, 12, 14, 16, 18, 21, 22, 23, 24
============== ========================================================

Read data is registered next to the SRAM, the residuals are updated in the
next cycle, and the new record is ready three cycles after its read, so
every write follows its read by three or more cycles and at most three
records wait. The last record is ready at T + 23, one cycle before the
slot's next turn, whose first pop may need that survivor's ``e2``. The
first read of the next turn is at T + 25, after the last write, so a read
never meets a write of the same record. At level 7 the parent record is the
root, taken from the slot's vector register instead of the SRAM, and at
level 0 nothing is written: each updated record is a final candidate, sent
with its distance to the LLR generator in pop order.

3.5 LLR generator
-----------------

Candidates arrive in pop order, which is increasing (distance, parent,
symbol). The least distance for a bit value is therefore the distance of
the first candidate that has it. Each slot's accumulator keeps the first
candidate's distance and bits, and for each bit the distance of the first
later candidate whose bit differs. When the last candidate of a vector has
arrived, the LLRs are computed with the core's copy of ``LLR_CFG``, one
vector a cycle with the lower accumulator first, and written into the
vector's output-buffer entry. The buffer has ``2 * LANES + 2`` entries,
reserved in acceptance order by the unpacker, which also writes the tag.

4 Clocks and resets
===================

The block has two asynchronous clocks. The table below gives their
constraints in both modes.

========= ======================== ============== ==========================
Clock     Mode ``func``            Mode ``shift`` Uncertainty hold, setup
========= ======================== ============== ==========================
``clk``   1017.25 ps (983.04 MHz)  10 ns          10 ps, 30 ps
``hclk``  2500 ps (400 MHz)        10 ns          10 ps, 75 ps
========= ======================== ============== ==========================

The period of ``clk`` is 983.04 MHz rounded down to the picosecond. Timing
uses 5% derates early and late on cells and nets at SS (setup) and at SS
and FF (hold), and 10% on the SRAMs, whose only view is typical. The data
streams have 460 ps input and output delay and the AHB-Lite ports 1250 ps,
counted from the mean clock arrival at the registers. Inputs are driven by
``BUFx2_ASAP7_75t_L`` and outputs load 4 fF.

Only two signals cross between the clocks: the request of the exchange
(``hclk`` to ``clk``) and its acknowledge (``clk`` to ``hclk``), each through
``mdet_sync``. The configuration and the counter snapshot that travel with
them are held stable while the request or acknowledge is high, and are read
only after the synchronized level has been seen. Crossing paths carry
``set_max_delay -ignore_clock_latency`` of one ``clk`` period and
``set_false_path -hold``. The reset pins carry the same bound into their
synchronizers.

Each reset is synchronized on both edges by two plain flops in
``mdet_rst_sync``, because the kit's scan flops have no asynchronous clear.
Only control state is reset, synchronously, and the synchronized reset is
ORed into every clock-gate enable so that it reaches flops behind a closed
gate. The minimum lengths follow from the synchronizer: two cycles to enter
reset and at least one cycle in reset clear the core, and the core reset
lasts at least 10 ns so that a snapshot read by the register block is not
reloaded under it (interface specification, section 10).

5 Test
======

Every functional flop except the four flops of the two reset synchronizers
is swapped to an ``SDFH`` scan flop after the floorplan, and the chains are
stitched by location after global placement: chains 0 to 2 for ``clk`` and
chain 3 for ``hclk``, so no lock-up latch is needed. No chain ends on a
synchronizer's first stage. The clock gates' test enable is ``scan_en``.
The mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1 by case analysis
and runs both clocks at 100 MHz.

6 Floorplan
===========

The outline is sized at 53% starting utilization, taken as standard-cell
area after the scan swap plus SRAM area over core area. It was first derived
on the ``LANES`` = 2 netlist of run ``place-lanes2`` (core 168.372 x
252.450 um), then again on the netlist of the RTL freeze (run
``route-final``), and frozen at that size:

=============================== ==================
Quantity                        Value
=============================== ==================
Standard cells after the swap   16,214.9 um2
SRAMs (4 x 33.25 x 46.8 um)     6,224.4 um2
Core at 53%                     42,338.3 um2
Core, width x height            167.994 x 251.910 um (42,319.4 um2)
Die, with a 2.16 um margin      172.314 x 256.230 um (44,152.0 um2)
Start utilization               53.02%
=============================== ==================

The long edge is on the west. The west edge carries, from its south end,
``in_data`` LSB first, ``in_valid`` and ``in_ready``, then ``out_data`` LSB
first, ``out_valid`` and ``out_ready``, on M4 and M6. The north edge carries
AHB-Lite, the clocks, the resets and scan on M5 and M7. The east and south
edges carry no pins.

The shared units lie in a west column next to their pins: the unpacker
along the input pins, the R file above it, the LLR generator along the
output pins and the register block in the north-west corner. The two lanes
are horizontal bands of 126.0 um, lane 0 in the south. Each lane's SRAMs lie
against the core's south (lane 0) or north (lane 1) edge, so that no short
row is cut off beside them; the west SRAM is mirrored (MY) and the east one
sits at the east edge unmirrored, so both pin edges face the record paths
between them.

7 Power
=======

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1
and M2 rails, M5 and M6 straps at 5.4 um and an M8 and M9 mesh at 21.6 um
whose straps are the block's supply pins. The M5 straps cross each SRAM to
reach its M4 supply pins. Static IR drop is held to 3% on each rail, with
3 mW taken for each SRAM.

8 Budgets
=========

The table below gives the first synthesis at SS, which set ``LANES``
(run records ``synth_lanes``).

======= ======== ======== ===========
LANES   Cells    Flops    Area (um2)
======= ======== ======== ===========
2       93,706   25,705   20,543
3       132,504  37,237   29,820
4       175,072  48,823   39,278
======= ======== ======== ===========

A lane holds about 10,400 flops, of which the three parent sets of the
enumerator hold 6,480 (36 entries of sorted children and a residual), the
sorter banks 1,370 and each record path 1,000. The sorter loop is a 20-bit
compare fanned out to 11 entries and a one-place shift, with no multiplier
or SRAM access, and closed with 72 ps or more of setup slack at placement.

The specification's 50,000 cells is an estimate, and the block deviates
from it. ``LANES`` = 2 is the count nearest it, and at that count the
planned size is corrected to the measured one: 93,706 cells at first
synthesis and 92,587 by sign-off's count of the final netlist (run
``signoff-7``). The cause is the enumerator's parent sets, 6,480 flops a
lane, which the schedule needs to keep three levels in flight. The design
is neither padded nor cut to meet the estimate. The planned size of the
specification's size check is 100,000 cells, which the netlist meets.

9 Clock tree and routing
========================

The tree builder makes the ``clk`` and ``hclk`` trees below the lane, bank,
set and queue clock gates, with bounded skew and clock wires priced on M5.
The SRAM clock pins are taken off the tree before it is built and are then
hung on the register tree, each through a buffer beside its pin, at the net
whose arrival puts the SRAM 25 to 44 ps (SS) ahead of its write-stage
registers, so that the SRAM's 50 ps hold is met at FF without buffers on its
inputs (review finding DR-13). The scan chains are stitched again after the
tree, leaf by leaf, which cut hold repair from over 21,000 buffers to about
1,950. Every port gets a buffer. Global routing keeps 90% of the M6 tracks,
the only east-west layer over a mirrored SRAM (DR-14), and the route then
has no overflow and no router violation (run ``route-final``).

10 Three-lane derivative
========================

10.1 Design
-----------

``mdet3`` is the same RTL at ``LANES`` = 3 with six scan chains, built as a
macro of its own name. The define ``MDET3``, which only ``mdet3``'s design
file and make settings (``flow/mdet3/level.mk``) set, selects the top's
declaration ``mdet3`` with three lanes and six chains; without it the top is
``mdet`` as released, and its netlist is unchanged byte for byte. The
module names are written out, because sign-off's mutant build finds the
top's file by its name. At 32 cycles a vector one instance accepts
30.72 M vectors/s, and three instances carry the 91.7 M resource elements a
second of a 100 MHz carrier at 30 kHz spacing.

Synthesis at SS gives 133,814 cells, 37,130 of them registers, and
29,754.6 um2 (run ``mdet3-synth``). This is the derivative's planned size,
within the specification's size check of 150,000 cells.

10.2 Outline
------------

The outline is derived by the floorplan script of ``mdet`` at the same 53%
starting utilization and 1.5:1 aspect from ``mdet3``'s netlist, and is frozen
at this size (run ``mdet3-route``). The die area stands among the level's
locked limits as a goal of 63,860 to 63,960 um2, which sign-off's goals
check holds it to:

=============================== ==================
Quantity                        Value
=============================== ==================
Standard cells after the swap   23,356.6 um2
SRAMs (6 x 33.25 x 46.8 um)     9,336.6 um2
Core at 53%                     61,685.3 um2
Core, width x height            202.770 x 304.290 um (61,700.9 um2)
Die, with a 2.16 um margin      207.090 x 308.610 um (63,910.0 um2)
Start utilization               52.99%
=============================== ==================

The pins keep ``mdet``'s order and layers: the 292 stream pins on the west
edge from its south end, AHB-Lite, clocks, resets and scan on the north
edge. The three lanes are bands of 101.4 um, lane 0 in the south. Lane 0's
SRAM pair lies against the south edge, lane 2's against the north edge and
lane 1's at mid height, the rows 81.9 um apart; in each pair the west SRAM
(x = 108.378 um) is mirrored and the east one (x = 171.666 um) sits at the
east edge, with the 30 um record path channel between them. The shared units
keep their west column regions.

10.3 Test
---------

Chains 0 to 4 take the 36,960 scan flops of ``clk``, 7,392 each, and chain 5
the 166 of ``hclk``, so no chain is longer than release 1.0's longest
(8,485). The functional and shift constraints of ``mdet3`` time each scan
port against its own chain's clock.

10.4 Long spans
---------------

The spans of the larger die were closed by the floorplan and placement
alone, so no register stage was added. The table below gives the worst
setup slack at SS of each span as the stage reports give it, for ``mdet3``
placed and routed (runs ``mdet3-place`` and ``mdet3-route``) and for
release 1.0's routed layout (run ``mdet-spans``, the same reports on the
layout of ``signoff-7``).

============================== ============ ============ ============
Span                           mdet3 placed mdet3 routed mdet routed
============================== ============ ============ ============
Unpacker to the farthest lane  +153.0 ps    +152.1 ps    +176.4 ps
Lane 0 to LLR generator        +430.9 ps    +538.4 ps    +672.6 ps
R file to lane 0               +428.5 ps    +485.2 ps    +492.1 ps
R file to lane 1               +538.3 ps    +515.6 ps    +528.8 ps
R file to lane 2               +398.5 ps    +402.0 ps    n/a
Lane 0 diagonal to squarer     +84.8 ps     +52.2 ps     +52.7 ps
Lane 1 diagonal to squarer     +89.2 ps     +73.9 ps     +54.8 ps
Lane 2 diagonal to squarer     +74.8 ps     +88.7 ps     n/a
============================== ============ ============ ============

Placed at SS with scan flops, clock gates, OCV and uncertainty and ideal
clocks, the worst setup slack is +43.8 ps (run ``mdet3-place``), on the
counter of modulation errors in the register block, whose event comes from
the unpacker 300 um to the south. Routed, it is +41.9 ps by the router's
timer, hold +24.5 ps at SS and +8.4 ps at FF, with no overflow and no
router violation (run ``mdet3-route``).
