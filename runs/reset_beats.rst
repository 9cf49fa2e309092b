.. ===========================================================================
.. reset_beats.rst : core reset at every beat position
.. ===========================================================================

=======================================
Run record: core reset at every beat
=======================================

1 Run
=====

The bench run ``reset_beats`` cuts a 12-vector batch with a core reset of
10 clk cycles, the specification's minimum (4 clk cycles and 4 hclk cycles, 10 ns), at
every beat position, 50 resets in all. The table below lists the positions.

======================== ================================ ========================================
Position                 Beat taken at the last edge       Beat offered in every reset cycle,
                         before the reset                  ``out_ready`` low
======================== ================================ ========================================
Header                   yes                               yes
R beats 0 to 4           yes                               yes
Vectors 0 to 11          yes, and vector j also taken      yes; an output is held across the reset
                         j + 2 cycles before the reset     for vectors 1 to 11
After the last vector    reset 4 cycles after it with      again later, with an output held
                         ``out_ready`` high
======================== ================================ ========================================

In the first cycle after each reset the next batch's header is taken with
``out_ready`` high. That 12-vector batch is checked against the model under
the alternate ``LLR_CFG``, any stale output beat is an error, and a
one-vector batch that follows must have its header taken within 24 cycles,
while the first is still in flight, which shows that the reset emptied both
batch slots. The run checks at its end that all 50 cuts took place. It
takes 50,588 clk cycles, and the bench step limit was raised from 60,000 to
80,000 cycles for every run.

2 Faults applied by hand
========================

Each fault below was applied alone to a scratch copy of the RTL outside the
repository. The table gives the result of the 11 earlier bench runs and of
``reset_beats``.

================================================= ============================== ===============
Fault                                             Earlier runs                   ``reset_beats``
================================================= ============================== ===============
None                                              pass                           pass
Unpacker ``expect_q[0]`` keeps its value in reset ``both_resets`` fails only     fails
First beat after the reset is dropped             fail                           fails
LLR ``out_valid_q`` keeps its value in reset      fail                           fails
Lane ``root_pending`` keeps its value in reset    fail                           fails
``slot_count0`` keeps its value in reset          pass                           fails
================================================= ============================== ===============

3 What stays open
=================

The specification gives no latency for taking a header, so the 24-cycle
limit on the second batch slot is the bench's own. No output is held across
the resets at the header or the R beats, because the previous batch has
always drained by then; ``core_reset`` still covers held outputs at random
points. The run has not yet been timed on the netlists, where it is
expected to take 30 to 38 s a start.
