.. ===========================================================================
.. cts_scan_hold.rst : hold buffers on the scan links after the clock tree
.. ===========================================================================

==============================================
Run record: scan links and hold after the tree
==============================================

1 Cause
=======

The first clock tree run repaired hold at both corners to a margin of 15 ps.
Repair found 18,123 endpoints under the margin and stopped at its buffer
limit::

    [INFO RSZ-0046] Found 18123 endpoints with hold violations.
        0 |  ...  | -68.138 | -46878.208 | ...u_sram.u_macro/wd_in[149]
    final |  ...  |  11.193 |      0.000 | ...u_resid.data_z\[103\]$_DFF_P_/SI
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
    inserting 21013 buffers

The chains had been stitched by location after global placement, before the
tree existed. Neighbours on a chain then often hang on different leaves of
the tree. A count of the endpoints under 15 ps at the fast corner, before hold
repair, showed that nearly all were scan inputs just above 10 ps::

    fast hist ... 0 229  5 404  10 11417
    fast kinds D 715 SI 11427

A link from ``QN`` straight into the next ``SI`` has about 42 ps of
clock-to-output at FF against 6 ps of hold time and 10 ps of uncertainty,
so its slack is set by the skew between the two flops.

2 Fix
=====

The clock tree stage now stitches the chains again once the tree is built.
The flops of each clock leaf follow one another, and the leaves are ordered
by their centres in the same serpentine as before, so that most links join
two flops of one leaf. The hold margin became 10 ps, the hold uncertainty of
the SDC again, and the routed stage repairs to 5 ps on global routes.

========================== ============ ============ ==========
Clock tree run             Hold buffers Area growth  Hold, FF
========================== ============ ============ ==========
Location chains, 15 ps     21,013       +7.4 %       +11.2 ps
Leaf chains, 15 ps         13,327       +4.2 %       +15.0 ps
Leaf chains, 10 ps         1,963        +0.7 %       +10.0 ps
========================== ============ ============ ==========

Hold figures are the flow's estimates after repair. On the routed layout,
sign-off read hold slack of +22.3 ps at SS and +7.7 ps at FF in both modes.

3 Not checked
=============

The shift mode was checked by the sign-off slack run only. The chain order
changes nothing in functional mode, where ``scan_en`` is held at 0.
