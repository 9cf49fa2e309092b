.. ===========================================================================
.. reset_bypass.rst : reset pins reaching logic through the test bypass
.. ===========================================================================

===============================================
Run record: reset pins through the test bypass
===============================================

1 Cause
=======

In functional mode ``test_mode`` is held at 0, so ``rst_n`` should reach only
the first stage of its synchronizer. The first placement at three lanes
still timed paths from ``rst_n`` to ``in_ready`` and to registers all over
the lanes, under the reset's delay bound::

    rst_n (in)                              5.1
    _10_/Y (INVx2)                         31.3
    _11_/Y (OA222x2)                      115.0
    ...
    in_ready (out)                        406.9    required 557.2   slack 150.3

Synthesis had built the bypass ``test_mode ? ~reset_n : synced`` as a
multiplexer that keeps its output known while the select is unknown, by
adding the term ``~reset_n | synced``. With the select held at 0, that term
still passes ``rst_n`` to the output as far as the timer can tell, since it
cannot see that the term only repeats ``synced``. The multiplexer had also
been merged into the logic behind the reset, so the paths ran on into the
lanes.

2 Fix and open point
====================

Synthesis now keeps each reset synchronizer as a module of its own, with
its ports as written, so that the multiplexer stays beside the
synchronizer and is not spread into the logic behind it. That alone does
not cut the paths: the added term remains, so the timer still follows
``rst_n`` through one cell onto the reset net and from there to every
register that the reset clears, as the second placement showed. These paths
are bounded by the reset's delay limit and meet it, but a structural search
of reset crossings can count ``rst_n`` as reaching far more than its
synchronizer. Writing the bypass as an AND-OR of ``test_mode`` or as a kit
cell behind the wrapper removes the term, and the kept module then keeps
the gate that case analysis cuts. This is left to the RTL.
