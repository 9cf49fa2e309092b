.. ===========================================================================
.. valid_bits.rst : sorter valid-bit faults against the bench
.. ===========================================================================

===========================================
Run record: sorter valid bits in every bank
===========================================

1 Cause
=======

Each sorter bank entry carries a valid bit
(``g_lane[l].u_lane.u_sorter.g_bank[b].g_entry[e].entry_valid``). The mutant
drawn by sign-off on entry 3 of bank 0 in lane 0 was caught only by the
four-parent ``ties`` vectors that happened to land on that lane and bank,
8 of 40. Which bank a level uses depends on the dispatch order, so the kill
rested on the schedule.

2 Fix
=====

The ``ties`` run now plays the generated case ``entries`` (160 vectors)
after ``ties``. Its 64-QAM chain batches load and pop all 12 entries of a
bank at every level from 5 down, so a lost or spurious valid bit changes the
LLRs in whichever lane and bank the level runs. Its QPSK staircase, 16-QAM
four-parent and 64-QAM eight-parent batches make a bank pop while it holds
exactly e valid entries (e = 1 to 4 and 6 to 8). Case seeds are now fixed
per case, so the new case leaves every other case file byte for byte as it
was.

3 Faults applied by hand
========================

``mdet_sorter`` has no lane parameter, so an edit of its entry block hits
every entry of both lanes. The faults were therefore applied to a scratch
copy of the RTL outside the repository, in which the sorter takes a lane
index from ``mdet_lane`` and each fault is enabled for one lane, bank and
entry at a time. One build covers 576 faults (2 lanes, 3 banks, 12 entries,
8 kinds). The table below counts the sites of the 72 at which the bench
fails, with the old bench (11 runs) and the new one, and gives the failing
vectors of the ``entries`` case alone per lane and bank (of the 80 that
land in each lane).

=============================================== ========== ========== =================
Fault of one entry's valid bit                  Old bench  New bench  ``entries`` alone
=============================================== ========== ========== =================
Register stuck at 0                             72 of 72   72 of 72   40 to 80
Register stuck at 1                             72 of 72   72 of 72   36 to 62
Register inverted                               72 of 72   72 of 72   70 to 80
Next value inverted                             72 of 72   72 of 72   71 to 80
Insert condition stuck at 1                     72 of 72   72 of 72   7 to 56
Shift-in condition stuck at 1                   72 of 72   72 of 72   0 to 80
Shift-back condition stuck at 1 (drawn mutant)  42 of 72   42 of 72   7 to 24
Clear after the last pop lost                   66 of 72   66 of 72   4 to 36
=============================================== ========== ========== =================

For the drawn mutant's kind at entry 3, the failing vectors per lane and
bank (lane 0 banks 0 to 2, then lane 1) were 8, 10, 10, 6, 5 and 5 with the
old bench and 17, 19, 19, 13, 15 and 15 with the new one.

With the new bench, sign-off's mutant draw caught 30 of 30 and 20 of 20;
lines stay at 99.87% and branches at 99.74%.

4 What stays open
=================

- The shift-back condition stuck at 1 can change an output only where a
  bank pops and inserts while holding exactly e valid entries, and that
  entry then reaches the head before the bank is cleared. With 1, 2, 4, 8
  or 12 parents at a level this happens only for e = 1 to 4 and 6 to 8. At
  entries 5 and 9 to 11 the fault changes no output, and at entry 0 it is
  equivalent by construction. A lost clear at entry 11 is undone by the
  next insertion. Such faults stay survivors if sign-off draws them.
- Stuck, inverted and next-value faults are reached by every chain vector
  whatever the dispatch order. For the shift-back condition at entries 2 to
  4 and 6 to 8, one vector reaches only the bank that its level 6, 5 or 4
  uses, so covering every bank rests on many vectors at different bank
  phases. At least 7 failing vectors were seen per lane and bank, and at
  least 4 with the dispatch shifted by one to three vectors.
