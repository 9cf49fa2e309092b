.. ===========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ===========================================================================

======================
Design review findings
======================

1 First review
==============

The plan was reviewed before design work by reviewers who had no part in
it. Each finding below was shown with a failing case, and the plan was
fixed where a fix is given. The table gives the case, the severity, the fix
and the test or run that covers it.

====== ============================================ ======== ============================================ ==========================================
ID     Failing case                                 Severity Fix                                          Cover
====== ============================================ ======== ============================================ ==========================================
DR-01  Parent and child lists in different SRAMs    serious  Each slot keeps its records in its own SRAM, assertion in ``mdet_resid`` (one access a
       need a read and a write in one cycle at               in two halves; fixed 24-cycle access         cycle), bench run ``workload``
       every turn boundary                                   pattern (plan, section 3.4)
DR-02  Later vectors finish first and a batch slot  serious  In-order output buffer; batch slot freed     bench runs ``sizes`` and ``traffic`` based
       is freed while vectors still need its R               when its in-flight count reaches zero        runs (order and tags)
DR-03  Slot turnover takes 216 cycles, not 192      serious  Slot free from its level-0 turn; the root    bench run ``workload``
                                                             enters during that turn                      (``FIGURE cycles_per_vector``)
DR-04  Alternation about the centre breaks the tie  serious  Every symbol is evaluated and sorted by      bench run ``ties``
       rule after narrowing                                  (distance, symbol)
DR-05  Empty pops at QPSK level 5 become parents    minor    Valid bit in every bank entry                bench runs ``modulations``, ``workload``
DR-06  A malformed header misframes every later     serious  Framing by count, reserved modulation        bench run ``errors``
       batch                                                 dropped, sticky framing error
DR-07  Reset does not reach flops behind a closed   serious  Synchronized reset ORed into every gate      bench run ``core_reset``, four-state
       clock gate                                            enable                                       reset simulation
DR-08  Core configuration undefined after reset or  serious  Core copy resets; exchange repeats           bench runs ``fabric_reset``,
       stale after a fabric reset                            continuously                                 ``both_resets``, ``config``
DR-09  Two batch slots cannot give 32 cycles a      serious  None: the register file holds two batches    bench run ``sizes`` (interval per size)
       vector for batches under six                          by requirement; interval stated per size
DR-10  Outline sized on a netlist without scan      serious  Utilization taken after the scan swap        floorplan check in CI
DR-11  Lane budget omits the enumerator state       serious  Budget counts it; ``LANES`` set by the       cell counts in ``runs/``
                                                             first synthesis
DR-12  Reset on every flop costs a quarter of the   serious  Only control state is reset                  gate simulation from random starts
       cells
DR-13  SRAM inputs miss hold at FF                  serious  SRAM clock pins on the register tree ahead   hold at FF in the sign-off timing run
                                                             of their write-stage registers
DR-14  Wires over an SRAM have only M6 east-west    minor    Crossing wires counted, about 180 a lane     congestion map at global route
====== ============================================ ======== ============================================ ==========================================

2 Second review
===============

A second reading of the plan found the cases below. Each is entered with
its outcome on the design as built.

====== ============================================ ======== ============================================ ==========================================
ID     Failing case                                 Severity Fix                                          Cover
====== ============================================ ======== ============================================ ==========================================
DR-15  Merging two runs from the centre cannot      serious  Each parent's children are all evaluated     bench run ``ties`` (zero diagonal,
       order equal distances inside a run, so a              and sorted by (distance, symbol)             saturation and a tie across the 12th place)
       zero or saturated diagonal keeps the wrong
       symbols
DR-16  An asynchronous reset edge reaches           serious  Both edges of each reset synchronized by     bench runs ``core_reset``,
       ``in_ready`` and synchronous logic at an              plain flops; reset lengths include the       ``fabric_reset``
       arbitrary time                                        latency
DR-17  After a core reset in mid-batch a vector     serious  A core reset ends the source's batch, and    bench run ``core_reset`` (six resets at
       beat is parsed as a header                            the first beat after it is a header          random points in mid-traffic, not at
                                                                                                          every beat position)
DR-18  A later vector overtakes an earlier one      serious  Output buffer entries reserved at            bench runs ``sizes``, ``backpressure``
       when its slot turns over sooner                       acceptance and drained in that order
DR-19  Two residual registers cannot supply a       serious  One residual register per parent, the rest   bench run ``workload`` (last pop of a turn
       child's residuals when the SRAM is busy               from the record path, whose last record is   popped first at the next)
       every cycle                                           ready one cycle before the next turn
====== ============================================ ======== ============================================ ==========================================

3 Review of the changed plan
============================

The changes made after the second review (full child evaluation, one record
path and SRAM for each slot, the fixed access pattern, the in-order output
buffer and the first-candidate LLR method) were reviewed again by a reviewer
who had no part in them and read only the requirements, the plan and the
interface specification. The findings and their outcome follow.

====== ============================================ ======== ============================================ ==========================================
ID     Failing case                                 Severity Fix                                          Cover
====== ============================================ ======== ============================================ ==========================================
DR-20  A configuration change lands between the     serious  The specification takes the configuration    bench run ``config`` (every output equals
       last pop and the LLR computation, so the              at the LLR computation and states that       one of the two expected sets)
       plan and the specification disagree                   vectors finishing together may straddle it
DR-21  A batch slot is refilled before the LLRs of  serious  The slot copies the modulation at root       bench runs ``workload`` and ``sizes``
       its last vector use its modulation                    issue and passes it with each candidate      (mixed modulations back to back)
DR-22  A reset of one side in the middle of an      serious  Exchanged data registers have no reset and   bench run ``both_resets`` (resets swept
       exchange leaves the other side with a                 load only on a full handshake; the core      over an exchange), unit bench of the
       mixed configuration or snapshot                       reset lasts at least 10 ns                   register block (30 and 12 offsets)
DR-23  The size estimate is about twice the         serious  ``LANES`` = 2 after the first synthesis      cell counts in ``runs/``
       required 50,000 cells                                 (93,706 cells, nearest to 50,000)
DR-24  One R column port a lane cannot serve both   minor    Each record path latches its column at its   bench run ``workload``
       record paths and the enumerator at once               turn start for its 24 cycles
DR-25  At ``LANES`` = 4 batches of 6 or 7 vectors   minor    None at ``LANES`` = 2, where batches of 4 or bench run ``sizes`` (interval per size)
       miss 96 / ``LANES``                                   more reach 48 cycles; stated per size
DR-26  ``ahb_hreadyout`` is high in reset but a     minor    High only while ``hresetn`` is low; an       bench run ``fabric_reset``
       transfer in the reset tail needs a wait               access in the tail gets wait states
====== ============================================ ======== ============================================ ==========================================

4 Review of the landed design
=============================

The signed-off block of run ``signoff-6`` was reviewed as landed, with its
sign-off report, its equivalence job and its pictures. Each finding was
settled at its cause and the table gives the fix and the test or run that
covers it. The runs are recorded in ``runs/``.

====== ============================================ ======== ============================================ ==========================================
ID     Failing case                                 Severity Fix                                          Cover
====== ============================================ ======== ============================================ ==========================================
RV-01  The equivalence job takes every x of the     serious  ``mdet_llr`` reads its output buffer through equivalence of the placed and the final
       RTL as a don't-care, because ``mdet_llr``             a compare with each entry's number, so an    netlists with the RTL's x left free
       reads a six-entry buffer with a three-bit             index past the last entry reads empty; the   (run ``signoff-7``, ``make equivalence``
       index, which weakens the proof of the whole           job leaves x free                            and ``equivalence-final``)
       block
RV-02  Sign-off's drc checks 94 of the die's 468    serious  The drc check was run again with seeds 1 to  ``scripts/drc_windows.py`` over the runs
       windows, so most of the die is never checked          10: eleven draws checked 332 windows (70.9%) of ``runs/drc_coverage.rst``
                                                             with no judged marker; the draws level off
                                                             at about 340 windows, so 90% is not reached
                                                             (open)
RV-03  The clk tree reaches its registers between   minor    None: on the final layout the registers lie  ``make clock-spread`` (run record
       203 and 303 ps at SS, against a 40 ps skew            within 31.1 ps nominal; the range adds the   ``clock_spread.rst``)
       bound                                                 SRAM lead and the derates, and the spread
                                                             costs the worst setup path 10.2 ps of its
                                                             56.7 ps
RV-04  The core reset is applied at six random      minor    Bench run that resets the core at every      bench run ``reset_beats`` (50 resets)
       points, so a reset during the R beats or              beat position of a 12-vector batch and
       between dispatch and root issue is left to            after it, at the minimum length, with a
       chance                                                header taken in the first cycle after
RV-05  The sorter's bank 0 entry 3 valid-bit        minor    The ``ties`` run also plays the ``entries``  bench run ``ties``; hand-applied faults
       mutant is caught only where a four-parent             case, whose batches fill and pop every       of every entry's valid bit in each bank
       vector lands on lane 0, bank 0                        entry of whichever bank a level runs on      of both lanes (``runs/valid_bits.rst``)
RV-06  The routed picture is 311 x 453 pixels and   minor    ``make pictures`` draws the routed layout    ``doc/images``, rebuilt by
       shows nothing readable                                and the placement by unit at 0.21 um a       ``make signoff``
                                                             pixel, labelled
RV-07  Two lanes give one carrier 61.4 M            minor    Stated beside the throughput in the          integration notes, section on
       vectors/s from three instances, against               integration notes and the README             throughput
       92.2 M at three lanes
====== ============================================ ======== ============================================ ==========================================

5 Review of the three-lane derivative
=====================================

The plan's section on the three-lane derivative ``mdet3`` was reviewed
against release 1.0's measured figures. The table gives each finding with
its fix and the test or run that covers it.

====== ============================================ ======== ============================================ ==========================================
ID     Failing case                                 Severity Fix                                          Cover
====== ============================================ ======== ============================================ ==========================================
DR-27  At three lanes the dispatch and turn timer   serious  Spans closed by the floorplan and placement  span lines of the stage reports (runs
       run about 300 um to lane 2 and lane 0's               alone: every span has 52 ps or more of       ``mdet3-place``, ``mdet3-route``), slack
       candidates about 270 um to the LLR                    setup slack routed, so no register stage     of ``signoff-mdet3-2``, and
       generator; a register stage added to the              was added and the shared RTL keeps           ``make check-release-views``
       shared lane RTL would change release 1.0's            release 1.0's netlist byte for byte
       netlist and views
DR-28  The top hard-codes four scan ports, so       minor    A chain-count parameter on the top (4 for    own scan shift check at ``mdet3`` (six
       ``clk`` gets three chains of about 12,400             ``mdet``, 6 for ``mdet3``); ``mdet3``'s      chains), sign-off's constrained and sdc
       flops, or chains 4 and 5 are left                     constraints put chains 0 to 4 on ``clk``     checks in both modes
       unconstrained                                         and chain 5 on ``hclk``
DR-29  The estimate of 32n + 166 cycles a batch     minor    The specification states the interval of     bench run ``sizes`` at ``mdet3`` (run
       slot is held gives 99 cycles for one                  each batch size at three lanes as the        ``signoff-mdet3-3``), which holds each
       vector, where ``mdet`` measured 108                   ``sizes`` run measures its slowest steady    size's slowest steady state to the
                                                             state: 108, 35, 32 and 32 cycles for 1, 4,   stated figure
                                                             6 and 12 vectors
DR-30  The plan cited ``mdet``'s size limit for a   minor    ``mdet3``'s own limits take up to 150,000    sign-off's size check at ``mdet3``
       level without limits of its own                       cells against 133,814 at synthesis
====== ============================================ ======== ============================================ ==========================================

6 Review of the landed derivative
=================================

The signed-off ``mdet3`` of run ``signoff-mdet3-2`` was reviewed as landed,
ahead of its release. The table gives each finding with its fix and the
test or run that covers it.

====== ============================================ ======== ============================================ ==========================================
ID     Failing case                                 Severity Fix                                          Cover
====== ============================================ ======== ============================================ ==========================================
RV-08  The own clock tree check reads clk at 224.1  minor    None: the registers lie within 48.7 ps       ``make clock-spread BLOCK=mdet3`` (run
       to 331.7 ps at SS and a setup skew of                 nominal at SS and 31.9 ps at FF; the latest  ``clock-spread-mdet3``, run record on the
       193.0 ps, and the spread among registers              are lane 1's sorter bank 1 behind a gate     clock arrival spread, section 5)
       was not measured at ``mdet3``                         reached through two long leaf wires; the
                                                             spread costs the worst setup path 5.1 ps
                                                             and no hold path, so the tree script was
                                                             left as it is at both levels
RV-09  ``mdet3``'s timing models were never         serious  ``make check-model``, ``check-final``,       run ``handoff-mdet3`` on the layout of
       compared with its layout                              ``check-sdc`` and their faults at            ``signoff-mdet3-2``, and the release run
                                                             ``mdet3``: models at most 1.5 ps optimistic  ``release-1.1``
                                                             (hold at FF) and 14.3 ps pessimistic (setup
                                                             at SS)
RV-10  Each sign-off run at ``mdet3`` checks 131    serious  The drc check was run again with seeds 1 to  ``scripts/drc_windows.py`` over the 15
       of the die's 651 DRC windows                          14 on the release layout: seed 12 was the    runs (run ``drc-mdet3``, run record on DRC
                                                             first to add fewer than ten windows, and 15  window coverage, section 4)
                                                             draws checked 504 windows (77.4%) with no
                                                             judged marker; 147, mostly over the SRAMs
                                                             and along the east edge, stay unchecked
                                                             (open)
RV-11  Mutant 9 at ``mdet3`` (an inverted clock at  minor    None in the design: the property that a set  ``make check-residual`` (both levels),
       an enumerator residual gate) survives, and            is never popped in a cycle that writes its   ``make unit``, ``make
       the only argument for it was a scratch                residual is checked in the enumerator and    check-residual-proof`` and their faults
       monitor over the bench runs                           lane benches and over the 12 top bench       (run ``residual-1``, mutant record,
                                                             runs, and proved on one lane by              section 6)
                                                             k-induction; the survivor stays listed
====== ============================================ ======== ============================================ ==========================================

7 Review of release 1.1
=======================

Release 1.1 was reviewed as a chip team would take it, from a clean
checkout with the locked limits beside it. The table gives each finding
with its fix and the test or run that covers it.

====== ============================================ ======== ============================================ ==========================================
ID     Failing case                                 Severity Fix                                          Cover
====== ============================================ ======== ============================================ ==========================================
RV-12  The chip times its scan chains at 100 MHz    serious  ``mdet3_shift_SS.lib`` and                   ``make check-model BLOCK=mdet3`` and
       from the shift constraints and the models,            ``mdet3_shift_FF.lib`` are written from the  ``check-model-fault`` (run
       which hold functional-mode arcs only, so              final layout with the shift constraints,     ``release-1.2``); integration notes,
       hold across the boundary at FF is unchecked           one session a corner; at most 1.5 ps         sections 10.1 and 10.5
                                                             optimistic and 14.3 ps pessimistic against
                                                             flat shift timing, every scan port timed;
                                                             the functional model is refused in their
                                                             place (``rst_n`` setup 620 ps optimistic)
RV-13  Unit benches, the residual check and the     minor    The team's simulator builds every one of     ``make unit``, ``make check-residual``,
       scan shift build on an open simulator                 them through its command in the tool layer,  ``make check-scan-shift`` and their
       without a recorded reason                             with the same verdicts and residual counts;  faults under both tools (run
                                                             it failed at no step, so no step keeps the   ``simulator-1``, run record on the
                                                             open tool                                    simulation steps, section 3)
RV-14  An inverted clock at a vector, R column or   minor    None in the design: no register behind these ``make check-gated-reads`` (both levels),
       pop queue gate escapes every bench as                 gates is read in its write cycle; checked in ``make unit``, ``make
       mutant 9 does, and those registers had no             the lane bench and over the 12 top bench     check-gated-reads-proof`` and their faults
       property of their own                                 runs, and proved on one lane by PDR with     (run ``gates-1``, mutant record,
                                                             the unpacker's dispatch proved too           section 7)
RV-15  The residual check script opens with a       minor    The banner stays and each note moved beside  reading of the gated reads script
       usage line and a summary of its steps                 the lines that it concerns; the script was
                                                             then folded into the gated reads check,
                                                             which opens the same way
====== ============================================ ======== ============================================ ==========================================
