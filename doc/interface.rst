.. ===========================================================================
.. interface.rst : Macerata-MDET ports, formats and registers
.. ===========================================================================

=====================================
Macerata-MDET interface specification
=====================================

1 Function
==========

Macerata-MDET detects 4x4 spatial-multiplexing vectors after QR
decomposition with a K-best tree search (K = 12) and returns 24 max-log
LLRs for every vector. It accepts QPSK, 16-QAM and 64-QAM. The upstream QR
unit sends, for each batch of 1 to 12 subcarriers that share a channel, a
header, the real-valued upper-triangular R and then the rotated receive
vectors. Results leave in the order in which the vectors were accepted.

The block is built at two levels, which differ only in their number of
detector lanes, SRAMs and scan chains. ``mdet`` is release 1.0 and ``mdet3``
its three-lane derivative. The table below gives both. ``LANES`` and
``CHAINS`` in this document stand for the level's counts, and the
``PARAMS`` register shows ``LANES``.

========= ======= ======== =======
Level     LANES   CHAINS   SRAMs
========= ======= ======== =======
``mdet``  2       4        4
``mdet3`` 3       6        6
========= ======= ======== =======

Everything in this document is visible at the ports and is checked by the
testbench against the reference model (``model/mdet_model.py``), which is
bit-exact with the RTL.

2 Ports
=======

All data ports are synchronous to ``clk``, the AHB-Lite ports to ``hclk``.
The two clocks are asynchronous. The table below lists every port.

=================== ====== ====== ==========================================
Port                Dir    Width  Function
=================== ====== ====== ==========================================
``clk``             in     1      Core clock, 983.04 MHz
``rst_n``           in     1      Core reset, active low
``in_data``         in     128    Input beat
``in_valid``        in     1      Input beat valid
``in_ready``        out    1      Input beat accepted when high with valid
``out_data``        out    160    24 LLRs and the element tag
``out_valid``       out    1      Output beat valid
``out_ready``       in     1      Output beat taken when high with valid
``hclk``            in     1      Fabric clock, 400 MHz
``hresetn``         in     1      Fabric reset, active low
``ahb_hsel``        in     1      AHB-Lite slave select
``ahb_haddr``       in     12     Byte address
``ahb_htrans``      in     2      Transfer type
``ahb_hwrite``      in     1      Write when high
``ahb_hsize``       in     3      Transfer size, only word (2) is legal
``ahb_hburst``      in     3      Burst type, not used
``ahb_hprot``       in     4      Protection, not used
``ahb_hwdata``      in     32     Write data
``ahb_hready``      in     1      Bus ready
``ahb_hreadyout``   out    1      Slave ready
``ahb_hresp``       out    1      Slave response, 1 = ERROR
``ahb_hrdata``      out    32     Read data
``scan_en``         in     1      Scan shift enable
``test_mode``       in     1      Test mode, bypasses the reset synchronizers
``scan_in``         in     CHAINS Scan chain inputs
``scan_out``        out    CHAINS Scan chain outputs
=================== ====== ====== ==========================================

Every input is registered in its first stage, and every output is driven
from a register, except ``in_ready`` and ``out_valid``, which are the AND of
a register and the core's reset register, so that both are low in every
cycle in which the core is in reset. ``scan_out`` is a test output. It is
driven low in the RTL, and once the chains are stitched it shows the last
flop of each chain, which is defined only after a shift.

Both streams follow the valid/ready rule: a beat transfers on a rising edge
of ``clk`` where valid and ready are both high. Once valid is high, the
data must stay stable until the transfer. ``in_ready`` and ``out_valid``
never depend combinationally on the other side's signals.

3 Number formats
================

The formats below are fixed. All values are two's complement unless stated.

==================== ====== ================================================
Quantity             Bits   Format
==================== ====== ================================================
R entry              12     signed, LSB = 2^-9
Diagonal reciprocal  12     carried in the R beats, not used by the detector
Receive value y      14     signed, LSB = 2^-9
Residual z           18     signed, LSB = 2^-9, exact (never narrowed)
Partial distance D   16     unsigned, LSB = 2^-8, saturates at 65535
LLR                  6      signed, saturated to [-CLIP, +CLIP]
LLR scale            8      unsigned, an LLR step is 256 / SCALE distance LSBs
==================== ====== ================================================

Every narrowing rounds half up, that is ``floor(x + 1/2)``, also for
negative values. Residuals fit 18 bits without narrowing, because
``|y| + 7 * 7 * 2048 < 2^17``.

4 Beat formats
==============

A batch is one header beat, five R beats and ``count`` vector beats. Beats
are framed by count alone.

4.1 Header
----------

========= ================================================================
Bits      Field
========= ================================================================
3:0       ``count``, vectors in the batch, legal 1 to 12
5:4       ``mod``: 0 = QPSK, 1 = 16-QAM, 2 = 64-QAM, 3 = reserved
127:6     ignored
========= ================================================================

4.2 R beats
-----------

The five R beats carry 50 fields of 12 bits, ten a beat. Field ``f`` of the
batch is beat ``f / 10``, bits ``12*(f%10)+11 : 12*(f%10)``. Bits 127:120 of
every R beat are ignored. Fields 0 to 35 hold R in column order, so entry
``R[i][j]`` (``i <= j``) is field ``j*(j+1)/2 + i``. Fields 36 to 43 hold
the reciprocals of ``R[0][0]`` to ``R[7][7]``, and fields 44 to 49 are
ignored. The detector evaluates every symbol of a level (section 6.2), so it
does not need the reciprocals.

4.3 Vector beats
----------------

========= ================================================================
Bits      Field
========= ================================================================
13:0      ``y[0]``
...       ``y[k]`` at ``14*k+13 : 14*k``
111:98    ``y[7]``
127:112   element tag, returned with the LLRs
========= ================================================================

4.4 Output beats
----------------

========= ================================================================
Bits      Field
========= ================================================================
5:0       LLR 0
...       LLR ``n`` at ``6*n+5 : 6*n``
143:138   LLR 23
159:144   element tag of the vector
========= ================================================================

LLR ``n`` belongs to stream ``k = n / Q`` and bit ``b = n % Q``, where Q is
2, 4 or 6 bits a symbol. LLRs from ``4*Q`` to 23 are zero.

5 Real-valued model
===================

The QR unit works on the real-valued system. Real index ``k`` (0 to 3) is
the in-phase part of stream ``k`` and real index ``k + 4`` its quadrature
part. Each real symbol is a PAM value ``v = 2*s - (M - 1)`` with symbol
index ``s`` from 0 to ``M - 1``, where M is 2, 4 or 8 for QPSK, 16-QAM and
64-QAM. The QR unit folds the constellation's normalization into R, so the
detector works on odd integers.

Bits map to PAM values as in the 5G NR modulation mapper: the in-phase part
of stream ``k`` carries bits b0, b2 and b4 of that stream and the quadrature
part b1, b3 and b5. The table below gives the bits of each symbol index.

====== ========= ============ ====================
Index  QPSK b0   16-QAM b0 b2 64-QAM b0 b2 b4
====== ========= ============ ====================
0      1         1 1          1 1 1
1      0         1 0          1 1 0
2                0 0          1 0 0
3                0 1          1 0 1
4                             0 0 1
5                             0 0 0
6                             0 1 0
7                             0 1 1
====== ========= ============ ====================

For the quadrature part read b1, b3 and b5 in place of b0, b2 and b4.

6 Detection
===========

6.1 Levels
----------

Detection walks the real levels from 7 down to 0. A survivor at level
``l`` is a path of symbols ``s[7] .. s[l]`` with distance ``D`` and
residuals ``z[k]`` for ``k < l``. The root has ``D = 0`` and ``z[k] = y[k]``
for all eight levels.

A child of a parent at level ``l + 1`` takes symbol ``s`` at level ``l``.
With ``v`` the PAM value of ``s``::

    e    = z[l] - R[l][l] * v                     (exact)
    inc  = floor((e * e + 512) / 1024)            (round half up, 2^-18 to 2^-8)
    D'   = min(65535, D + inc)
    z'[k] = z[k] - R[k][l] * v     for k < l      (exact)

6.2 Child order
---------------

The children of one parent are ordered by ``(D', s)``, so on equal narrowed
distance the lower symbol index comes first. Every symbol of the level is a
child. The enumerator derives the metrics of symmetric symbols from shared
terms (``e*e = z*z + (R*v)^2 - 2*z*R*v`` for ``v`` and ``-v``), after the
metric derivation of the reference thesis on low-complexity receivers for
continuous phase modulation (section 4.5), but the result is exactly the
formula above.

6.3 Survivor selection
----------------------

At each level the 12 survivors are the 12 smallest children over all valid
parents, ordered by ``(D', parent index, s)``. The parent index is the
parent's place (0 to 11) in the previous level's ordered list, and the root
is parent 0. Where a level has fewer than 12 children (level 7 for every
modulation, levels 6 and 5 for QPSK) the list is short, and its missing
entries never become parents. The list order is the order in which the
hardware pops the survivors.

6.4 LLRs
--------

The final list holds the 12 level-0 survivors. For bit ``b`` of stream
``k`` let ``D0`` be the least distance of a final candidate whose bit is 0
and ``D1`` the least with the bit 1::

    diff = D1 - D0                                   (17 bits, signed)
    t    = floor((diff * SCALE + 128) / 256)         (round half up)
    LLR  = max(-CLIP, min(CLIP, t))

When no candidate has the bit at 1 the LLR is ``+CLIP``, and when none has
it at 0 it is ``-CLIP``. A positive LLR favours bit 0. SCALE and CLIP come
from the core's copy of ``LLR_CFG`` in the cycle in which the vector's LLRs
are computed, after its last candidate. Every vector uses exactly one
configuration. Vectors that finish together are computed one a cycle, so a
change of the core's copy may fall between them, and the outputs before and
after a change need not be split in output order.

7 Batches and framing
=====================

The table below gives what the unpacker does with each header.

============================ ===============================================
Header                       Outcome
============================ ===============================================
``count`` 1-12, ``mod`` 0-2  batch enters a free batch slot, ``BATCHES`` + 1
``count`` 1-12, ``mod`` 3    the header and its ``5 + count`` beats are
                             accepted and dropped, ``MOD_ERRORS`` + 1
``count`` 0 or 13-15         sticky framing error: this and every later beat
                             are accepted and dropped until a core reset,
                             ``STATUS.FRAMING`` = 1
============================ ===============================================

A header is accepted only while one of the two batch slots is free, a vector
only while a lane slot and an output-buffer entry are free. R beats, and
the beats dropped after a header with ``mod`` 3, are always accepted. A
batch slot is free again when every vector of its batch has been accepted
and has finished its level-0 turn.

A core reset ends the source's current batch. The first beat accepted after
a core reset is taken as a header, so the source must restart with a
header. A source that continues a batch across a core reset misframes, and
the block then detects at most the next illegal count.

8 Order, throughput and latency
===============================

Output beats leave in the order in which their vectors were accepted,
whichever lane finishes first. Each accepted vector reserves its
output-buffer entry at acceptance, so the buffer never overflows while
``out_ready`` is low. The buffer has ``2 * LANES + 2`` entries. An entry is
free again when its beat moves to the output register, so up to
``2 * LANES + 3`` vectors can be accepted and not yet delivered.

With ``out_ready`` held high and batches of 12 vectors offered back to
back, one vector is accepted every ``96 / LANES`` cycles. At 983.04 MHz
that is 20.48 M vectors/s for ``mdet`` and 30.72 M vectors/s for ``mdet3``.
Short batches are limited by the two batch slots, since a slot is held from
its header to the end of its last vector's level-0 turn. A batch too short
to cover that time with its own vectors is accepted at a longer interval
than ``96 / LANES``.

The table below gives the mean interval in cycles between accepted vectors
in the steady state, for batches of one size offered back to back with
``in_valid`` and ``out_ready`` held high. At ``mdet3`` the steady state of
batches of 4 depends on the batches before them and on the turn phase at
which they start. It is 34.38 cycles from an idle block or after batches of
1, and 34.41 or 35.00 after batches of 12, depending on the phase. The table
gives the slowest that the testbench measures. The other figures were the
same after every history that was tried.

The testbench run ``sizes`` measures each size after 24 batches of warm-up,
over the whole periods with which the gaps between batches repeat in the
next 200 gaps, and takes a size's slowest steady state as its figure. The
run requires each figure of its level to within 0.005 cycle, including
those above ``96 / LANES``. The figures were measured in runs
``bench-mdet-2`` (``mdet``) and ``signoff-mdet3-3`` (``mdet3``).

========== ========== ==========
Batch size ``mdet``   ``mdet3``
========== ========== ==========
1          108        108
4          48         35
6          48         32
12         48         32
========== ========== ==========

9 Registers
===========

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Only word accesses
(``ahb_hsize`` = 2) to the addresses below are legal. The table below lists
the registers.

======= ============== ====== ===========================================
Offset  Name           Access Fields (reset value)
======= ============== ====== ===========================================
0x000   ``ID``         RO     31:0 constant 0x4D444554
0x004   ``LLR_CFG``    RW     7:0 SCALE (0x08), 12:8 CLIP (0x1F)
0x008   ``STATUS``     RO     0 FRAMING (0), 1 CFG_SYNCED (0)
0x00C   ``VECTORS``    RO     31:0 output beats transferred (0)
0x010   ``BATCHES``    RO     31:0 legal headers accepted (0)
0x014   ``MOD_ERRORS`` RO     15:0 headers with reserved modulation (0)
0x018   ``PARAMS``     RO     2:0 LANES, 7:4 output-buffer entries
======= ============== ====== ===========================================

Unwritten bits read as 0. Counters wrap. Every access completes with no
wait state and an OKAY response, except:

- an access to an address outside the table, a sub-word access, or a write
  to a read-only register, which gets the two-cycle ERROR response and has
  no effect;
- an access whose address phase falls while the register block is still in
  reset (section 10.2), which is held with wait states until the block
  leaves reset and then completes normally.

``FRAMING``, ``VECTORS``, ``BATCHES`` and ``MOD_ERRORS`` are counted in the
core and read through a snapshot, which the register block refreshes
continuously, at most 24 ``hclk`` cycles old. ``LLR_CFG`` is copied to the
core by the same exchange. ``CFG_SYNCED`` is 1 when an exchange that
started after the last write of ``LLR_CFG`` (or after the last fabric
reset) has completed, so the core then uses the value that ``LLR_CFG``
shows. With both clocks running and neither side in reset, the core takes a
written ``LLR_CFG``, and ``CFG_SYNCED`` is 1, at most 24 ``hclk`` cycles
after the write. A write and a snapshot never meet on one register, since
the snapshot registers are read-only.

10 Reset
========

10.1 Core reset
---------------

``rst_n`` is synchronized in the core clock on both edges, so the core
enters reset two ``clk`` cycles after ``rst_n`` falls and leaves it two
cycles after ``rst_n`` rises. ``rst_n`` must stay low for at least 4
``clk`` cycles and at least 4 ``hclk`` cycles (10 ns), with both clocks
running. A core reset alone:

- drops ``in_ready`` and ``out_valid`` while the core is in reset;
- empties the lanes, the output buffer and both batch slots, so every
  vector in flight is lost;
- returns the unpacker to expecting a header and clears the framing error;
- clears ``VECTORS``, ``BATCHES`` and ``MOD_ERRORS`` in the core;
- returns the core's copy of ``LLR_CFG`` to its reset value until the next
  exchange (at most 60 ``clk`` cycles after the reset ends, with ``hclk``
  running and the register block out of reset), which is long before any
  vector accepted after the reset can finish. ``CFG_SYNCED`` is not
  cleared, because no vector can be computed in that window.

``in_ready`` is high in the first cycle after the core leaves reset, and a
header offered then is accepted.

10.2 Fabric reset
-----------------

``hresetn`` is synchronized in the fabric clock on both edges, so the
register block leaves reset two ``hclk`` cycles after ``hresetn`` rises.
``hresetn`` must stay low for at least 4 ``hclk`` cycles, with ``hclk``
running. A fabric reset alone returns every register to its reset value and
restarts the exchange. The core keeps detecting, and switches to the reset
value of ``LLR_CFG`` at the end of the next exchange. The register block
enters reset two ``hclk`` cycles after ``hresetn`` falls, and a response
under way at the fall goes on until then. ``ahb_hreadyout`` is high while
the register block is in reset, except in the wait states of an access held
as below. An access whose address phase falls in the two cycles after
``hresetn`` rises gets wait states until the register block leaves reset,
and then completes.

10.3 Both resets
----------------

Both resets together, in any order or overlap, give the state of both
resets alone. The exchange carries data only while its request is held, and
the registers that hold the exchanged configuration and snapshot have no
reset, so a reset of either side at any cycle of an exchange, whatever the
length of the reset, leaves the other side with a complete old or new value,
never a mixture. Either clock may stop while no reset changes, except
``hclk`` in the 60 ``clk`` cycles after a core reset ends. The exchange
waits while a clock is stopped.

10.4 Test mode
--------------

With ``test_mode`` high, ``rst_n`` and ``hresetn`` reach the flip-flops
directly and the synchronizers are bypassed: the core is in reset exactly in
the cycles in which ``rst_n`` is low, so ``in_ready`` and ``out_valid`` are
low in those cycles and ``in_ready`` is high in the first cycle after
``rst_n`` rises, and the register block is in reset exactly while
``hresetn`` is low, from the first ``hclk`` edge at which it is low, with no
wait states after it. The minimum lengths of
sections 10.1 and 10.2 do not apply in test mode, where a reset of one
cycle clears its domain. ``scan_en`` high shifts every chain. The last
chain (``CHAINS - 1``) is clocked by ``hclk`` and the others by ``clk``.
The scan flops have only an inverted output, so each chain inverts its data
at every stage.
