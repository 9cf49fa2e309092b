.. ===========================================================================
.. equivalence_x.rst : equivalence of the layout netlists with RTL x values
.. ===========================================================================

===============================================
Run record: equivalence with the RTL's x values
===============================================

1 Cause
=======

After the RTL began to read its six-entry output buffer with a three-bit
index, synthesis warned that such a read gives x in simulation and any value
in the netlist::

    Warning: [SV-276] rtl/mdet_llr.v:439: this read of entry_llr can pass the
    end of [0:5]: simulation gives x there, the netlist any value

With the RTL's x left free, the equivalence job on the placed netlist and on
the routed one ran out of its 25 minutes::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no relation between
    the registers was found

Allowing registers that no reset sets to be chosen after the reset, as the
verdict proposed, changed nothing.

2 Fix
=====

An x of the RTL is a don't-care of synthesis, and the job now takes it as
one (``golden_x: dont_care``). The table below gives the runs on one RTL.

============================= ============ ============
Netlist                       x left free  x don't-care
============================= ============ ============
Placed                        no answer    equal, 72 s
Routed                        no answer    equal, 31 s
============================= ============ ============

``make equivalence-final`` now proves the netlist of the final layout as
well, rebuilt from the same RTL by make.

3 Note
======

Two routed checks in between compared a layout with RTL that had changed
after its synthesis (``ahb_hreadyout``), and found it different, as they
should. A check run by hand must take the RTL that the layout was built
from; through make the stamps rebuild the layout first.
