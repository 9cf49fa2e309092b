.. ===========================================================================
.. integration.rst : notes for integrating the mdet macro
.. ===========================================================================

=========================
mdet integration notes
=========================

1 Deliverables
==============

``make handoff`` builds the views below from a clean checkout into
``build/mdet/handoff/``. None of them is committed, because each is
generated from the committed sources.

=================== ==========================================================
View                Contents
=================== ==========================================================
``mdet.gds``        layout, standard cells and SRAMs as instances
``mdet.lef``        abstract: outline, pins, obstructions, M8 and M9 supply pins
``mdet_slow.lib``   timing model at SS, 0.63 V, 100 C
``mdet_fast.lib``   timing model at FF, 0.77 V, 0 C
``mdet.v``          final netlist with scan chains
``mdet_slow.spef``  parasitics, maximum RC
``mdet_fast.spef``  parasitics, minimum RC
``mdet_func.sdc``   constraints of the functional mode
``mdet_shift.sdc``  constraints of the scan shift mode
=================== ==========================================================

The SRAM views of the kit are typical only, so every figure that rests on
SRAM timing is an estimate, derated by 10% in both directions.

2 Placement in the chip
=======================

The macro is a rectangle of about 1.5:1 with its long edge on the west. The
west edge holds the two data streams in the order of the inner receiver's
data spine, from the south end: ``in_data[0]`` to ``in_data[127]``,
``in_valid``, ``in_ready``, ``out_data[0]`` to ``out_data[159]``,
``out_valid``, ``out_ready``, on M4 and M6. The north edge holds AHB-Lite,
``hclk``, ``hresetn``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out`` on M5 and M7. The east and south edges have no
pins, so the macro may abut other blocks there.

Signals use M1 to M7 inside the macro. Supply pins are the M8 and M9 mesh
straps (``VDD`` and ``VSS``), which the chip grid joins from above. The
static drop budget of the macro is part of the 3% a rail of the whole chip.

3 Clocks and resets
===================

``clk`` (983.04 MHz) and ``hclk`` (400 MHz) are asynchronous, and both must
run whenever either reset is asserted or released. ``rst_n`` must be low for
at least 4 ``clk`` cycles and 10 ns, ``hresetn`` for at least 4 ``hclk``
cycles. Both are synchronized inside the macro, so they may be driven
asynchronously. The port budgets of the constraints count from the mean
clock arrival at the macro's registers, so the chip's clock tree must
deliver the same insertion delay that the timing models state.

4 Test
======

Four scan chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 2
on ``clk`` and chain 3 on ``hclk``. Each stage inverts the data. With
``test_mode`` high the reset pins reach the flops directly. The mode
``shift`` of the constraints holds ``scan_en`` and ``test_mode`` high at
100 MHz on both clocks.
