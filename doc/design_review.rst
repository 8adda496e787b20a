..
   ==========================================================================
   design_review.rst : faults found in the plan and their cover
   ==========================================================================

=====================================
Window fetch unit: design review
=====================================

1 Result
========

The plan was reviewed before design work by reviewers who were given only
the requirements and the plan. Each fault below was shown with a failing
case, and the plan was fixed before the RTL was written. No requirement was
eased. The table gives each fault, its severity, the fix and the test or run
that covers it. Bench runs are named by their ``+test`` argument.

2 Results of the covering tests
===============================

Every bench run named in the table passes on the RTL frozen at 3fdb560. The
results of the runs and flow steps that cover a finding are given below.

.. table:: Results

   ==== =====================================================================================
   No.  Result
   ==== =====================================================================================
   R1   The workload averages 368.0 cycles a macroblock (B rows 407.4, 4x4 stretch 430.1),
        within the 400 of the target.
   R2   ``pan`` passes; the message model's shared-ring variant deadlocks, the design's form
        does not.
   R3   ``release_race`` passes; the cycle model's one-column variant overwrites a slot in use;
        the workload trace equals the golden trace after the loop was restructured.
   R4   ``release_race`` passes, and the assertion on reads of a slot being rewritten fired on
        a copy whose overwrite check ignored the classifying partition.
   R5   ``core_reset`` and ``fabric_reset`` pass with bursts outstanding and an access in the
        first cycle after each reset.
   R6   ``fabric_reset`` passes: the bursts cut off by each reset (35 and 31) are issued again
        and the output equals the reference beat for beat.
   R7   ``bi_fallback`` passes; the message model's list-by-list variant deadlocks.
   R8   ``workload`` passes with 60 to 150 fabric cycles of AXI latency.
   R9   The first global route overflowed by 70% at the mouths of 122 um luma channels; the
        channels are 183 um wide, and the routed layout has no overflow and no DRC marker.
   R10  The first synthesis gave 40,239 cells (``runs/01_first_synthesis.rst``) and placement
        50,342; the clock tree step added 1,695 hold buffers and global routing 847 more.
   ==== =====================================================================================

.. table:: Review findings

   ==== ======== ======================================================== ============================================= =============================================
   No.  Severity Failing case                                             Fix                                           Covered by
   ==== ======== ======================================================== ============================================= =============================================
   R1   high     A B macroblock of four bi-predicted 8x8 partitions       A grant per bank port, a write buffer per     bench ``workload`` (cycles_per_macroblock,
                 needed 502 cycles when loads used only a list's idle     bank, one loader ring per list, budget per    B rows and 4x4 stretch reported)
                 read cycles                                              bank with fallback beats
   R2   high     One loader ring for both lists deadlocks in a pan:       One loader ring per list and a fallback ring  bench ``pan``, Murphi message model
                 list 1 beats wait behind blocked list 0 beats
   R3   high     With an odd oldest column a line also overwrites a       Window managed in column pairs, oldest        bench ``release_race``, Murphi cycle model,
                 column still in use                                      column even, the whole pair checked, one      golden trace comparison
                                                                          condition in both forms of the loop
   R4   medium   A partition classified in the release cycle reads the    The overwrite check counts the partition      bench ``release_race``, RTL assertion on
                 new pair's pixels                                        being classified in that cycle                reads of a slot being rewritten
   R5   high     A core reset clears only the core pointer of the         Every crossing reset from both resets, with   bench ``core_reset``, ``fabric_reset``
                 request FIFO and stale entries are issued                a peer-in-reset flag
   R6   high     A fabric reset loses rows already returned but not       Every burst not fully consumed is issued      bench ``fabric_reset``
                 yet sent                                                 again for its remaining beats
   R7   medium   A bi-predicted fallback pair cannot complete when list   Fallback rows reserved one at a time, lists   bench ``bi_fallback``, Murphi message model
                 0 fills the ring                                         interleaved row by row
   R8   high     A fallback ring sized for a 16x16 partition starves the  Rows fetched as their covering beats; rings    bench ``workload`` with 150 fabric cycles of
                 loaders (470 cycles a macroblock)                        of 96, 96 and 64 beats                         AXI latency
   R9   medium   An 80 um spine cannot carry the 377 wires out of each    A 250 um spine, list 0 from x 330 um,         congestion map of the first global route
                 luma channel                                             controllers at the spine ends
   R10  low      Cell estimates summed to 29,000 and left out the SRAM    Placed estimate of about 33,000 with hold     cell count by unit of the first synthesis,
                 hold delay                                               cells, lever range stated                     hold cells of the first placement
   ==== ======== ======================================================== ============================================= =============================================

3 Second review
===============

A second reading of the plan and the requirements raised six cases. Each was
tested on the design as it stood, by the assertion, check or bench run named
in the table below, and fixed where it failed. The figures are those of the
runs on the RTL of f1600cf.

.. table:: Cases of the second review

   ==== =================================================== ================= ===================================================
   No.  Case                                                Outcome           Test and result
   ==== =================================================== ================= ===================================================
   S1   A Gray pointer over the 96 beats of a loader ring   Already handled   Only the completed-burst counts (modulo 32) and the
        changes several bits where it wraps, and a core                       request FIFO pointers (modulo 16) cross, and the
        sample taken during the change reads a far larger                     ring slots are local counters of each side. An
        fill                                                                  assertion on every crossing register allows one bit
                                                                              a step, and another bounds every synchronized
                                                                              count by its depth. Both hold in every run, and
                                                                              both fired in the workload on a copy whose count
                                                                              wrapped at 24.
   S2   A reset of one domain asserts asynchronously into   Fixed (d698cb4,   The reset-domain check (``make reset_domains``)
        the other domain's crossing while that domain's     reworked in       reported 27 faulty groups on 192ced2 and passes
        address register and burst queue keep running       a9da6bb and       since. Each peer reset is sampled by two plain
                                                            f6e91cb)          stages and clears its side at a clock edge. The
                                                                              pointers a side sends are cleared three of its own
                                                                              cycles into its reset. ``reset_phases`` asserts
                                                                              each reset alone at 32 phases of the other clock
                                                                              with bursts outstanding and passes, and
                                                                              ``make crossing_jitter`` passes on the RTL and
                                                                              fails on a copy without the hold (section 3.1).
   S3   A configuration packet moves a window slot's base,  Already handled   A packet is applied only when every earlier
        and a later hit returns the old picture                               partition has left and no window line is
                                                                              outstanding, and it empties both windows.
                                                                              ``rebase_in_row`` moves the base with 46 bursts of
                                                                              the old planes outstanding when the last partition
                                                                              left and checks the new picture. The interface
                                                                              now requires a packet whenever a slot's buffer
                                                                              receives a new picture.
   S4   The window has no change of macroblock row, and     Already handled   A window belongs to one macroblock row and is
        the overwrite rule sends the next row to fallback                     started again for the next row once the old one is
                                                                              read. ``row_change_hits`` crosses two row changes
                                                                              per list with no fallback burst, at 300.1 and
                                                                              307.3 cycles a macroblock.
   S5   Partitions just right of the window are sent to     Already handled   A hit beyond the four pairs waits in
        fallback while classification runs ahead                              classification, and the demand column counts the
                                                                              partition being classified. ``ahead_of_window``
                                                                              has no fallback burst, at 290.4 cycles a
                                                                              macroblock on one list and 399.3 on both.
   S6   Beats of bursts from before a fabric reset are      Already handled   The interface requires the AXI port to be reset
        taken as those of the bursts issued again                             with ``fabric_rst_n``, and the integration notes
                                                                              list it. The slave model drops its reads on reset
                                                                              and asserts that none returns, and ``fabric_reset``
                                                                              lands its resets with 63 and 16 bursts outstanding.
   ==== =================================================== ================= ===================================================

The fix of S2 lets the fabric side offer requests queued before a core reset
at the first three ``fabric_clk`` edges after ``core_rst_n`` falls, since it
sees the reset only through its two stages. The interface states this, and
the slave model accepts such bursts only within those edges: it refused a
copy of the RTL with a third stage on the peer reset. The fix also needs a
reset of one domain alone to last four cycles of the other domain's clock and
three of its own, and each clock's period to be less than twice the other's.
The testbench checks both rules in every run (``tb/reset_rules.sv``), and
``make reset_rules_cases`` shows it refusing ``reset_phases`` with its core or
its fabric resets one period of the other clock short, and a 15.1 ns core
clock.

The first form of the fix gave every pointer synchronizer a third stage,
which moved the workload's transfers by up to 347 cycles against the trace of
03526b6. The third stage was removed again, and the sending side was given a
hold of its pointers for three of its own cycles into its reset instead, which
adds no latency in steady state: the workload's trace equals that of 03526b6
cycle for cycle. Section 3.1 shows that the hold does not act on a9da6bb.

3.1 Crossing resets under synchronizer jitter
---------------------------------------------

In zero-delay simulation a pointer and the peer-reset flag always arrive after
exactly two stages, so a race between them cannot show. The jitter check
(``make crossing_jitter``) binds a model to every first synchronizer stage of
the return buffer: the two peer-reset samplers, each bit of the five Gray
pointer synchronizers, the ready flag and the first stage of each pointer
hold. Where a stage's input changed less than 1 ns before the capturing edge,
the stage keeps its old value for that edge with a probability of one half.
The model forces the stages from the testbench side, so the RTL is simulated
as it is.

The check runs ``reset_phases``, ``core_reset`` and ``fabric_reset`` with
jitter seeds 1 to 4, on the RTL and on a copy whose pointer hold is the
domain's reset ANDed with the peer flag at once
(``tests/cases/reset_hold_at_once.sed``). The RTL must pass every run and the
copy must fail at least one. The table gives the results on the RTL of
a9da6bb, whose hold did not act, and on that of f6e91cb.

.. table:: Reset runs with synchronizer jitter, ``make crossing_jitter``

   ============================ ============ ============================================
   Copy                         Runs passed  Failing runs
   ============================ ============ ============================================
   RTL of a9da6bb               10 of 12     ``fabric_reset`` with seeds 2 and 3, on beat
                                             mismatches
   Copy of a9da6bb, no hold     10 of 12     the same, line for line
   RTL of f6e91cb               12 of 12     none
   Copy of f6e91cb, no hold     10 of 12     ``fabric_reset`` with seeds 2 and 4, on beat
                                             mismatches
   ============================ ============ ============================================

On a9da6bb the flag that the hold ANDs in (``fabric_running`` in the core
domain, ``core_running`` in the fabric domain) came from a sampler that the
domain's own synchronized reset cleared, so the hold output fell as soon as
the reset was asserted and the three stages of ``reset_hold`` never acted. A
fabric reset that fell within the window before a core clock edge could then
show the cleared completed-burst counts to the core side one edge before the
flag that blocks its reads. In f6e91cb the two samplers have no reset of their
own, so the flag follows only the peer's pin and the hold acts.
