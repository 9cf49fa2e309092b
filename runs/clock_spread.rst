.. ===========================================================================
.. clock_spread.rst : clock arrival spread of the signed-off layout
.. ===========================================================================

=========================================
Run record: clock arrival spread of clk
=========================================

1 Finding
=========

On the layout of run ``signoff-6`` the clock tree check reads clk arriving
at its sinks between 203.1 and 303.5 ps at SS, and a setup skew of 185.2 ps,
although the tree was built with a skew bound of 40 ps. ``make clock-spread``
(``scripts/clock_spread.tcl``) was written to find where the spread comes
from and whether it costs slack. It reads the final DEF, the sign-off
parasitics of one corner and the functional constraints, follows every
register clock pin back to the port, and times the 20 worst setup and hold
paths with the derates and again without them. Run on the placed layout,
which has no tree, it stops with an error (``make clock-spread-fault``).

2 Cause
=======

The 100.4 ps is not a spread among registers. The earliest figure is an SRAM
clock pin, which the clock tree stage hangs about 40 ps ahead of the
registers that write it, read early, and the latest is a register read late.
Without derates the 25,456 register clock pins of clk lie within 42.7 ps at
SS (standard deviation 7.0 ps) and 28.0 ps at FF. The table below splits the
reported range.

=========================================== =========
Part of the 203.1 to 303.5 ps range at SS   ps
=========================================== =========
Early reading of the SRAM clock pin         23.0
SRAM lead below the earliest register       20.3
Nominal spread of the registers             42.7
Late reading of the latest register         14.5
=========================================== =========

The earliest registers are ungated LLR registers at the west edge (246.4 ps
nominal), on leaves below seven tree buffers. The latest are lane 1
enumerator registers behind their list gates (289.0 ps). Those gates sit
four tree levels down, where the clock reaches them at 173 to 187 ps, and
each drives 126 registers through a BUFx16f and a level of leaves. On the
latest paths these are BUFx8 leaves that take 46 ps, against 24 to 27 ps for
the BUFx12f leaves of the earliest registers. Of the 1,139 registers at or
above 280 ps, 991 are of this kind::

    gated g_lane[*].u_lane.u_enum.g_set[*].g_entry[*].u_list_icg.u_cell   9072   255.8   272.2   289.0   33.3
    ungated u_llr                                                        3488   246.4   261.8   280.7   34.3

Gated registers arrive 6.2 ps later on average than ungated ones (270.2
against 264.0 ps). No repair or hold buffer stands on any clock path.

The 185.2 ps of setup skew is a clock gating check. It runs from the core
reset synchronizer (281.5 ps late) to the clock pin of a residual update
gate (113.8 ps early), which stands ahead of its own subtree::

    281.5 source latency u_core_reset.u_sync.stage2$_DFF_P_/CLK ^
   -113.8 target latency g_lane[1].u_lane.g_record[0].u_resid.u_update_icg.u_cell/CLK ^

The worst gate enable has 284.6 ps of setup slack at SS.

3 Margin
========

On the 20 worst setup paths at SS the check takes 16 to 54 ps of skew
against the path, and on the 20 worst hold paths 35 to 49 ps. Without
derates it is at most 10.1 ps against setup and 3.3 ps against hold, so
nearly all of it is the 5 % derate on the clock paths below their common
point. Register paths get part of it back as CRPR, while port paths, which
are launched or captured at the reference pin of their delay, get none. At
FF the 20 worst hold paths take 5 to 26 ps, and at most 2.2 ps nominal. The
table below gives the worst path of each check.

===================== ======== ========== ============ ======== ============================================
Check                 Slack    Timed skew Nominal skew CRPR     Path
===================== ======== ========== ============ ======== ============================================
Setup, SS             56.7 ps  -45.1 ps   -5.0 ps      12.5 ps  ``u_enum.s4_side`` to ``u_enum.s5_bias[3][28]``
Hold, SS              16.4 ps  +48.9 ps   +3.0 ps      0        ``in_data[4]`` to ``u_unpack.beat_data[4]``
Hold, FF              5.0 ps   +26.0 ps   +2.2 ps      0        ``in_data[4]`` to ``u_unpack.beat_data[4]``
===================== ======== ========== ============ ======== ============================================

The spread therefore costs the worst setup path 5.0 ps and the worst hold
paths 3.0 ps at SS and 2.2 ps at FF, which is within the 40 ps the tree was
built for. The tree was left as it is. What the worst paths lose to the
derates follows the insertion delay (268 ps mean at SS), not the spread.

4 Final layout
==============

The RTL change of review finding RV-01 rebuilt every stage, so the report
was run again on the final layout with the parasitics of run ``signoff-7``
(``make clock-spread``, 4 threads, 3.9 minutes). Without derates the
registers of clk lie within 31.1 ps at SS (262.6 to 293.7 ps, mean
276.1 ps) and 22.1 ps at FF, and the SRAM clock pins stand 227.7 to
240.2 ps nominal at SS, ahead of the registers by design. The table below
gives the worst path of each check.

===================== ======== ========== ============ ======== ============================================
Check                 Slack    Timed skew Nominal skew CRPR     Path
===================== ======== ========== ============ ======== ============================================
Setup, SS             56.7 ps  -56.4 ps   -10.2 ps     18.1 ps  slot ``r_diag[1]`` to ``u_enum.diag_square[1][21]``
Hold, SS              25.9 ps  +57.5 ps   +14.0 ps     17.6 ps  ``u_resid.cand_path[4]`` to ``u_llr.cand_path_q[52]``
Hold, FF              6.6 ps   +30.7 ps   +5.9 ps      10.3 ps  ``u_resid.cand_path[4]`` to ``u_llr.cand_path_q[52]``
===================== ======== ========== ============ ======== ============================================

On this layout the spread costs the worst setup path 10.2 ps, because its
launch register sits behind a slot's R gate (301.7 ps late) and its capture
register is ungated in the enumerator. Over the 20 worst paths the nominal
skew against the check is at most 13.3 ps for setup and 15.3 ps for hold at
SS, and 7.3 ps for hold at FF, inside the 40 ps bound the tree was built
for. Every check still has margin, so the tree was not rebuilt: balancing
the gated branches against the ungated ones could win back at most about
10 ps on the worst setup path, at the price of a new layout.

5 Three-lane layout
===================

At ``mdet3`` the own clock tree check reads clk at its clock pins between
224.1 and 331.7 ps at SS, and a setup skew of 193.0 ps. ``make clock-spread
BLOCK=mdet3`` was run on the final layout of run ``signoff-mdet3-2`` with
that run's parasitics (run ``clock-spread-mdet3``, commit 508dfa0, 8
threads, 4.5 minutes). Without derates the 36,962 register clock pins of clk
lie within 48.7 ps at SS (267.2 to 315.9 ps, mean 291.4 ps) and 31.9 ps at
FF (162.8 to 194.7 ps). The six SRAM clock pins stand at 247.5 to 271.9 ps
nominal at SS, ahead of the registers by design, and the 224.1 ps of the
own check is the earliest of them read with the early derate.

The latest registers are the 456 of lane 1's sorter bank 1, at 314.3 to
315.9 ps. Their gate stands east of lane 1's SRAM pair (155, 183 um), and
the tree reaches it through two leaf buffers that each drive a long wire
(68.6, 36.7 and 46.9 um from the trunk), at 238.6 ps. Below the gate the
subtree has a BUFx16f root (31.7 ps) and BUFx8 leaves that take 43.8 ps,
against 26 to 29 ps for the BUFx12f leaves of the earliest registers. The
earliest are ungated registers of lane 2's enumerator and of the LLR
generator on one branch at x = 44 um, at 267.2 to 270.2 ps.

The table below gives the worst path of each check.

===================== ======== ========== ============ ======== ============================================
Check                 Slack    Timed skew Nominal skew CRPR     Path
===================== ======== ========== ============ ======== ============================================
Setup, SS             47.4 ps  -52.5 ps   -5.1 ps      12.0 ps  lane 1 ``u_enum.s5_zr[0]`` to
                                                                ``u_enum.s6_cross[1][32]``
Hold, SS              23.5 ps  +36.0 ps   -9.2 ps      24.1 ps  lane 2 slot ``r_diag[2]`` to
                                                                ``u_resid.hold_dist[14]`` (scan input)
Hold, FF              8.4 ps   +23.6 ps   +0.6 ps      22.9 ps  lane 2 slot ``r_diag[0]`` to
                                                                ``r_diag[3]`` (scan input)
===================== ======== ========== ============ ======== ============================================

Over the 20 worst paths the nominal skew is against the check on 16
setup paths, by at most 21.0 ps (a squared diagonal to ``s5_bias`` of lane
2, at 57.1 ps of slack), and on 14 hold paths at SS by at most 11.3 ps and
10 at FF by at most 9.5 ps. On the worst path of each check it costs
5.1 ps of setup, nothing of hold at SS (the skew helps) and 0.6 ps of hold
at FF. The rest of the timed skew is the 5% derate on the clock paths
below their common point, as at ``mdet``.

A tree with equal leaves below the gates could win back at most about
5 ps on the worst setup path and nothing on the worst hold paths, while a
change to the clock tree script would give both levels a new layout and
``mdet`` new views. The tree script was therefore left as it is at both
levels.

6 Not checked
=============

The report covers the functional mode at SS and FF. TT, shift mode and the
168 registers of hclk were not analysed. Nominal latencies are those of the
same session with the derates taken off, so they keep the corner's slews.
Paths into and out of the SRAMs rest on its typical-only view and are
estimates.
