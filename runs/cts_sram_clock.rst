.. ===========================================================================
.. cts_sram_clock.rst : SRAM clock pins hung on the register tree
.. ===========================================================================

============================================
Run record: SRAM clocks on the register tree
============================================

1 Cause
=======

The SRAMs need 50 ps of hold at every pin, and a tree builder left to itself
puts them on a macro tree of their own, clocked early. The clock tree stage
therefore takes the four SRAM clock pins off the net before the tree is
built and hangs each on an ungated net of the register tree, about 40 ps
ahead of the mean arrival at the registers that drive its inputs (371 of
them for each SRAM).

The first script joined each pin to the nearest ungated net whose driver
switched early enough. The wire to the pin and the pin's 25 fF were not
counted, and the leads came out far from the aim:

======================== ============
SRAM                     Lead at SS
======================== ============
Lane 0, record 0         -5.5 ps
Lane 0, record 1         +19.6 ps
Lane 1, record 0         +10.9 ps
Lane 1, record 1         -11.1 ps
======================== ============

2 Fix
=====

A BUFx6f beside each SRAM's clock pin now takes the pin's load off the tree.
Its input tries the nearest ungated nets whose driver switches 20 to 120 ps
before the target, and keeps the first on which the SRAM is not late. BUFx2
delay cells ahead of it then bring the arrival to within 5 ps of the target,
and one that overshoots by more than it gains is taken out again. The
hanging buffers are dont_touch for repair. The routed layout reads the leads
below, late at SS and early at FF.

======================== ============ ============
SRAM                     Lead at SS   Lead at FF
======================== ============ ============
Lane 0, record 0         33.4 ps      17.8 ps
Lane 0, record 1         38.4 ps      21.8 ps
Lane 1, record 0         49.5 ps      25.4 ps
Lane 1, record 1         29.1 ps      13.3 ps
======================== ============ ============

The leads drift by up to 10 ps through timing repair after they are set,
since repair resizes the tree and the write-stage registers. The SRAM inputs
still hold the worst hold slack of the block at FF, +7.7 ps by sign-off::

    hold/func/FF | 0.007681 ns, ...u_resid.hold_z[90]$_DFF_P_/QN to
                   g_lane[1].u_lane.g_record[1].u_sram.u_macro/wd_in[114]

3 Not checked
=============

The SRAM has a typical-only timing view, so every figure on an SRAM path is
an estimate with 10 % derate.
