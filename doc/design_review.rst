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
                                                                              ``rebase_in_row`` moves the base with 43 bursts of
                                                                              the old planes outstanding when the last partition
                                                                              left and checks the new picture (bench of
                                                                              c14a890). The interface
                                                                              now requires a packet whenever a slot's buffer
                                                                              receives a new picture.
   S4   The window has no change of macroblock row, and     Already handled   A window belongs to one macroblock row and is
        the overwrite rule sends the next row to fallback                     started again for the next row once the old one is
                                                                              read. ``row_change_hits`` crosses two row changes
                                                                              per list with no fallback burst, at 311.5 and
                                                                              319.5 cycles a macroblock (bench of c14a890).
   S5   Partitions just right of the window are sent to     Already handled   A hit beyond the four pairs waits in
        fallback while classification runs ahead                              classification, and the demand column counts the
                                                                              partition being classified. ``ahead_of_window``
                                                                              has no fallback burst, at 277.6 cycles a
                                                                              macroblock on one list and 406.0 on both (bench
                                                                              of c14a890).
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
   ECO revision, c14a890        16 of 16     none
   Copy of the ECO revision,    13 of 16     ``reset_phases`` with seeds 1 and 2,
   no hold                                   ``fabric_reset`` with seed 2, on beat
                                             mismatches
   ============================ ============ ============================================

``make eco_crossing_jitter`` runs the same on the ECO revision's patched tree,
with ``eco_resets`` added and its lag observer on (``runs/13_bench_time.rst``).

On a9da6bb the flag that the hold ANDs in (``fabric_running`` in the core
domain, ``core_running`` in the fabric domain) came from a sampler that the
domain's own synchronized reset cleared, so the hold output fell as soon as
the reset was asserted and the three stages of ``reset_hold`` never acted. A
fabric reset that fell within the window before a core clock edge could then
show the cleared completed-burst counts to the core side one edge before the
flag that blocks its reads. In f6e91cb the two samplers have no reset of their
own, so the flag follows only the peer's pin and the hold acts.

4 Review of the functional ECO
==============================

An independent review of the functional ECO's plan (specification, section
7), given only the requirements and the plan, worked nine cases through it,
and the plan and the patch were fixed after it. The table gives each case,
its severity, the fix or the reason for none, and the test or run that
covers it. The runs ``eco_lag_threshold``, ``eco_resets``, ``eco_barrier``,
``eco_latency_phases`` and ``high_motion`` belong to the ECO revision's
bench (``eco/02_bench.patch``). Every run of ``make eco_bench`` named below,
and ``make eco_trace``, passes on main after the bench was brought to the
revised rules (8d8d072).

.. table:: Cases of the ECO review

   ==== ======== ============================================== ============================================== ==============================================
   No.  Severity Failing case                                   Fix, or reason for none                        Covered by
   ==== ======== ============================================== ============================================== ==============================================
   E1   low      The last beat of a pair is written in cycle f, None in the logic. The lag rule is stated      bench ``eco_lag_threshold`` (one column short
                 and ``loaded_pair`` moves only at edge f+1. In against the registered ``loaded_pair``, which  and at the threshold); cycle model
                 cycle f+1 the lag condition can hold with one  the read engine also uses (specification,      ``advance_cycle_eco``, cover of a lag taken in
                 column or none left to write, so a hold set in section 7.2), and the cycle model takes the    the cycle after its pair was written
                 that cycle frees the ports at a lag of 1 or    lag from the same register.
                 less.
   E2   low      A hold in the cycle that ends at t+5 or t+6    None needed. Holds are four cycles apart, so a bench ``eco_latency_phases`` (lag active, each
                 moves a window hit's first beat from t+11 to   row's reads slip by one cycle at most, and     of the four phases, 12-cycle limit); the
                 t+12, the limit. The latency run measured 11   order, tags and data do not change.            controller's assertions that a hold leaves the
                 with no lag, so 12 was never reached in a run.                                                banks without a read and that holds are four
                                                                                                               cycles apart, in every run of
                                                                                                               ``make eco_bench``
   E3   low      A chroma beat of the last pair inside the      Removed by the fix of E7, since a beat now     cycle model ``advance_cycle_eco`` (progress
                 window sets holds while the luma beats wait    sets a hold only while a read keeps it         with holds, cover of a beat waiting only on a
                 for a release that a partition reading luma    waiting. There is no deadlock in either form,  bank without a read); bench ``pan`` and
                 rows of the oldest pair pins. The holds delay  because every hold needs a waiting beat inside ``release_race`` in ``make eco_bench``
                 that partition and so the release, and gain    the window.
                 nothing, as the chroma bank has no read.
   E4   none     A core reset or a fabric reset alone in        None needed. A core reset clears the counter   bench ``eco_resets`` (each reset alone with
                 mid-traffic, with ``lag_phase`` mid-count.     and the hold, and the window stays invalid     the counter mid-count, an access in the first
                                                                until its next start. A fabric reset alone     cycle after each reset ends); the reset-domain
                                                                leaves them counting, and the holds stop once  check on the patched tree of fd8d889, run once
                                                                no read keeps a beat waiting. The six new      by hand: pass, with 12,231 ``core_clk``
                                                                flip-flops take the core domain's synchronized flip-flops against 12,225 in the base
                                                                reset.
   E5   none     A configuration packet applied with            None needed, as the barrier leaves no          bench ``eco_barrier`` (packet with the counter
                 ``lag_phase`` mid-count.                       partition in the block. The packet's own term  mid-count); ``config_barrier`` and
                                                                in the counter and the hold duplicated         ``rebase_in_row`` in ``make eco_bench``
                                                                ``window_valid`` and was dropped in fd8d889
                                                                (specification, section 7.3).
   E6   low      The plan took "inside the grant path" as a     Specification sections 2.4 and 7.4 describe    the assertion that compares the grant with its
                 hold decided a cycle ahead, where the          the hold as decided in the controller a cycle  direct form, in every run of
                 architecture's plan has a term at the grant's  ahead and applied at the read engine, with the ``make eco_bench``; the ECO revision's
                 read-idle condition. The grant's inputs gain   grant unchanged, and give the reasons. The     sign-off timing, not yet run
                 loads, and the controller synthesized alone    layout ECO leaves the base's cells in place,
                 cut the estimated slack of its classification  so that estimate does not carry over. The
                 path from 0.13 to 0.005 ns.                    routed slack of the loaded nets and of the
                                                                classification path into the read engine's
                                                                queue is left to the ECO's run record.
   E7   medium   The hold tested every write buffer of the      The hold is set only where the registered read ``make eco_holds``; the workload run in
                 list. While list 0 reads luma rows of 4x4      of the phase-2 cycle keeps a beat inside the   ``make eco_bench``; bench ``high_motion``
                 partitions, a chroma beat at phase 2 set a     window waiting on its own bank (2aba8a8). The  (``FIGURE high_motion_cycles_per_macroblock``
                 hold although the chroma bank had no read and  4x4 stretch takes 430.5, and the workload's    in both revisions)
                 wrote the beat anyway, so one luma read in     holds fall from 33,422 to 9,416 (section 4.1).
                 four was lost and no loader beat gained. The
                 4x4 stretch took 440.0 cycles a macroblock
                 against 430.1 in the base.
   E8   low      The plan quoted a whole-block synthesis (88    Specification section 7.5 gives the logic      the ECO stage's count of added and moved
                 cells added) in which units outside the change alone, 31 cells a list and 62 for both. The    cells, the clock check and the scan-shift
                 also moved. The free-running clock leaves near leaves, the scan links and their hold buffers  check of the ECO revision, none run yet
                 the controllers are at the fanout limit of 8   are left to the layout ECO.
                 but for seven slots (list 0: one each on
                 leaves 212, 241 and 242; list 1: two on 211,
                 one on the shared 208). The 150-cell budget
                 gave no estimate for hold buffers on the
                 twelve new scan links.
   E9   low      The ECO moves transfers, so the base's         Specification section 7.7 compares the ECO's   ``make eco_trace`` (workload and
                 cycle-exact comparison with the golden trace   trace in order, tag and data. At fd8d889 all   ``high_motion`` on both revisions)
                 fails at the first one that moves, and the     32,832 workload transfers are equal and 32,808
                 plan named no trace check for the ECO          of them move.
                 revision.
   ==== ======== ============================================== ============================================== ==============================================

4.1 Hold limited to a read's bank
---------------------------------

The fix of E7 was measured with ``make eco_holds``, which runs the workload
on the patched tree with a counter bound into the testbench. A read counts
as delayed when the read engine would have registered it in the hold cycle.
The table below compares the patch of 47d6186, whose hold tested every write
buffer, with that of fd8d889, and the base's workload run at 47d6186.

.. table:: Holds and throughput of the workload, ``make eco_holds``

   ============================================== ================== ====================== ======
   Figure                                         Hold on any bank   Hold on a read's bank  Base
   ============================================== ================== ====================== ======
   Holds, list 0 and list 1                       21,839 and 11,583  6,060 and 3,356        none
   Reads delayed by a hold                        9,176 and 5,241    5,164 and 2,793        none
   Beats written in the cycles after holds        24,458 and 11,703  9,391 and 4,536        none
   of them on a bank read in the hold cycle       10,256 and 5,704   6,852 and 3,579        none
   Cycles after holds without a write             1,593 and 1,433    178 and 207            none
   Workload, cycles a macroblock                  357.4              357.4                  368.0
   B rows alone, cycles a macroblock              397.9              397.7                  407.4
   4x4 stretch, cycles a macroblock               440.0              430.5                  430.1
   ============================================== ================== ====================== ======

The narrowed hold keeps the workload and the B rows at the same pace with
fewer than a third of the holds, and the 4x4 stretch returns to within 0.4
cycles a macroblock of the base. The freed cycles without a write fall from
3,026 to 385. A freed cycle can still be without a write where the read
engine turns between luma and chroma rows right after the hold is decided,
since the beat is then written by the base's grant a cycle earlier
(specification, section 7.3). The 4x4 stretch still gains nothing from the
change.

5 Review of the spare-cell plan
===============================

The spare-cell plan (specification, section 6.4) was reviewed before the
layout was changed, by a review given only the requirements and the plan.
It worked the ECO onto the spares of each controller, the grant path's
slack with the spares at their distance, hold on the new nets, the scan
chains, density and pin access in the grant regions, and antenna on the
longest ECO net, and reported the eight faults below. Its cases that showed
no fault are listed after the table. Results are those of run 11
(``runs/11_spare_base.rst``) and run 12 (``runs/12_metal_eco.rst``).

.. table:: Cases of the spare-cell review

   ==== ======== ============================================== ============================================== ==============================================
   No.  Severity Failing case                                   Fix, or reason for none                        Covered by
   ==== ======== ============================================== ============================================== ==============================================
   P1   medium   A tap on a grant net costs more than the plan  The plan now bounds a tap by its load, 40 fF   ECO stage's timing check with extracted wires
                 said. At 300 um of stub (0.053 pF) a drive-1   (about 0.5 ns, under half the grant's slack),  (run 12); grant-path slack 1.09 and 1.18 ns in
                 NAND2 or NOR2 driver loses 0.51 to 0.64 ns at  and the gates that read a grant net take the   the ECO revision, 1.09 and 1.20 ns in the base
                 slow, not under 0.3 ns, which would leave list spares nearest to its tap.                     (run 14)
                 1's grant path about 0.4 ns.
   P2   medium   The proofs pair registers by name, the used    Spares keep their names. The ECO stage writes  ``make eco_equivalence`` (run 12, run 14), and
                 spares are named ``spare_*``, and renaming     which spare holds which register, and a copy   its bad input, a map with ``lag_phase[0]`` and
                 them counts as cells removed and added in the  of the routed netlist takes the RTL's names    ``lag_phase[1]`` swapped (``make eco_cases``)
                 frozen check. The plan said nothing of the     for the register-by-register step. The copy
                 unused spare flip-flops in the proofs.         leaves out the unused spare flip-flops, whose
                                                                outputs reach only scan links, since that step
                                                                ended INCONCLUSIVE on them.
   P3   low      The read-engine islands are placed at the wait The wait gate is fixed beside its islands and  ECO report: distance of each spare taken from
                 gate of the first placement, which repair can  kept out of repair. In the first build with    its point, at most 93.2 um (run 12)
                 move or rebuild. Every 100 um between them     spares, list 1's wait gate was rebuilt by
                 costs about 0.5 ns on the wait path.           repair and stood 143 um from its islands.
   P4   low      No fanout room is kept on the nets that the    The ECO stage fails where a touched net drives ECO stage's fanout check (run 12), sign-off's
                 ECO taps, whose limit is 8.                    more than eight loads.                         max_fanout check (run 12)
   P5   low      The utilization tolerance was said to cover    The range now holds at placement only and      ``make check_floorplan`` and its bad input
                 repair, but the check runs before repair, and  covers a change of the netlist. Repair and     ``core_cut.sed`` (``make check_cases``)
                 release 1.0 grew 1.7 points from placement to  the tree add about two points by routing.
                 routing.
   P6   low      The grant island is 263 um2, not 295, and the  Corrected, with the grid's origin and the      ``make check_floorplan`` counts every island
                 plan's rules give 115 to 132 islands, not      measured count (115 islands, 1,603 cells).     and type, and its bad input
                 about 100.                                                                                    ``spare_xnor_swapped.sed``
   P7   low      Islands are not denser along the read engines: Four islands now stand at each wait gate.      ``make check_floorplan`` (four islands a read
                 two islands at one gate of each.                                                              engine)
   P8   low      Section 6.4 refers to a section 7.8 that did   Section 7.8 is written.                        none needed
                 not exist.
   ==== ======== ============================================== ============================================== ==============================================

The review found no fault in these cases: the mapping of the ECO onto the
spare types (its own mapping gave the same counts), the reserve of twice the
ECO's gates in every type, the tie cells' fanout, the ECO chain's timing
between islands (at most 1.55 ns against 3.18 ns), the hold register's net
to the read engine, hold on the new D nets (at least 0.22 ns at the fast
corner by its estimate), scan balance and chain ends, region density with
the grant islands (53.7% and 53.8%), the reach of 150 um within the fence,
antenna on the hold net (a jumper to a higher layer suffices, so no diode
is needed), the four-state check and power. It did not check clock skew
with the spare sinks, the fanout of the tapped nets or pin access in an
island, which need the layout; runs 11 and 12 give them.

6 Review of the power plan
==========================

The power plan (specification, section 8) was reviewed before the layout
and RTL changes landed, by a review given only the requirements and the
plan, with the records of runs 12, 14 and 15. It worked insertion delay
and skew with the tree sized by load and new gates, hold at the fast
corner, the enable timing of latch-based gates, scan shift through new and
tied-off gates, the metal-only ECO onto gated spares, the ECO's patch on
the changed RTL, IR drop, the savings against the goal of each revision,
and the throughput and latency figures. It reported the seven faults below.
Runs 16 and 17 (``runs/16_power_trials.rst``, ``runs/17_register_gates.rst``)
hold the results named in the last column.

.. table:: Cases of the power plan review

   ==== ======== ============================================== ============================================== ==============================================
   No.  Severity Failing case                                   Fix, or reason for none                        Covered by
   ==== ======== ============================================== ============================================== ==============================================
   W1   high     A spare clock gate with its enable tied low    The gate's enable comes from a flip-flop whose The sign-off's constrained check: 88
                 reads to the timer as a stopped clock, so the  D is tied low, clocked from an ungated leaf;   unconstrained endpoints in trial T3, 19 of 19
                 spares and the scan links behind them go       the ECO moves the enable to the tie-high cell. items passed with the fix (T4, run 16);
                 untimed in both modes, and the gate timing     The gate timing check counts gates held open   ``make warning_timing`` (382 enables timed,
                 check counts the gates as untimed.             by a tie cell apart.                           run 17)
   W2   high     The reason for ``sg13g2_buf_16`` is still in   The tree sized by load is accepted on the      ``make clock_check``: 2.349 and 0.405 ns at
                 the layout (list 0's chroma write buffer, 73   clock check, whose limits are 2.7 ns of        slow in T1 (run 16); the release run's clock
                 sinks over about 750 by 560 um a gate), and    insertion and 0.6 ns of skew, and on the       check on both revisions
                 insertion delay and skew are limits that no    sign-off's port-register rule; the plan's
                 repair absorbs.                                wording is corrected.
   W3   medium   Gates in the advance controllers take their    The gate timing check fails if an advance      ``make warning_timing``: 1.038 ns at slow on
                 enables from the grant and classification      controller's gate enable keeps under 1.0 ns    the layout of 4f240fb (run 17), and its bad
                 paths, which the metal-only ECO taps, and      at slow, the grant path's reserve for the      input ``grant_enables_late.sdc``; the ECO
                 could leave them with 0.0 to 0.2 ns.           taps. The second round of gates leaves the     stage's timing check
                                                                advance controllers alone.
   W4   medium   Downsizing after the tree takes slack from the The advance controllers' cells are kept out    ECO stage's timing check with extracted wires
                 grant paths, on which the ECO's tap bound of   of the downsizing.                             (run 17 and the release run)
                 40 fF rests.
   W5   medium   The expected savings reach about 7.6 mW, not   The plan gives the figure needed on each       Measured power of each step (runs 16 and 17)
                 the 8.3 mW of the base or the 9.6 mW of the    revision, and each step is measured by the
                 ECO revision, which runs 2.9% faster on the    sign-off's power check; a second round of
                 same traffic; ``pix_tag`` was counted twice.   register gates follows where the first leaves
                                                                the ECO revision over 50 mW.
   W6   low      Flow and ECO scripts find the advance          Gated registers keep their names (written on   The flow's and the ECO stage's lookups, which
                 controllers' registers by their RTL names,     a gated clock, not through a wrapper).         stop with an error on a missing name (runs 17
                 which a wrapper would change.                                                                 and the release run)
   W7   low      P4 as worded (load when a beat is taken) would The enable is ``output_free & (skid_valid |    ``make trace_compare``: 32,832 transfers equal
                 drop the beat held in the skid buffer.         take)``.                                       cycle for cycle (4f240fb)
   ==== ======== ============================================== ============================================== ==============================================

The review found no fault in these cases: hold at the fast corner, where
the arrivals move within the skew and the base's hold repair covers them;
scan shift and capture, since scan enable opens every gate and the chains
keep to one clock; the ECO on gated spares, whose frozen cells, places and
sinks and base layers stay as they are, and whose proof sees the opened
gate; the ECO's RTL patch, which reads registered values only; IR drop,
which falls with the power; and throughput and latency, which no measure
changes and the trace comparison covers.

Measure P6 and the flow's bound on the advance controllers' gate enables
(run 20) were reviewed after their first layout, by a review given the
requirements, the plan and the two changes. It worked scan shift and
capture, four-state reset, the buffer's function at both depths, enable
and data timing at both corners, where the flow's bound reaches, the
saving against the Liberty, the cell count and the metal-only ECO. It
reported the five faults below.

.. table:: Cases of the review of measure P6

   ==== ======== ============================================== ============================================== ==============================================
   No.  Severity Failing case                                   Fix, or reason for none                        Covered by
   ==== ======== ============================================== ============================================== ==============================================
   W8   medium   The flow writes its bound on the advance       The ECO stage removes the bound when it loads  The ECO stage, which stops if the bound is
                 controllers' gate enables into its SDC, which  the base and times the change against the      still set, and its report: 1.533 ns on the
                 the metal-only ECO stage loads, so the taps    full period.                                   enables after the change (run 20)
                 were timed 1.2 ns short (0.336 ns against
                 1.536 ns on run 20's layout).
   W9   low      The late-enable bad case left a negative       The case takes 1.245 ns, which leaves 0.508 ns ``make warning_timing``: refused at 0.508 ns
                 slack, so it tested the check's sign and not   on run 20's layout.                            (run 20)
                 its 1.0 ns floor.
   W10  low      The bad cases wrote their reports over the     The cases write into a folder of their own.    ``make warning_timing`` (run 20)
                 layout's in the check's folder.
   W11  low      The sign-off's power engine adds both D-pin    None in the design, since the goal is judged   The Liberty's two ``internal_power`` groups on
                 tables of ``sg13g2_sdfrbpq_1`` (one under      on the sign-off's figure. The specification    pin D, and run 20's record
                 ``!CLK * RESET_B * !SCE``, one with no         gives both figures (section 8.2, P6).
                 condition), so a D toggle with the clock low
                 counts 40 fJ for 20. P6 saves about 0.8 mW
                 counted once, and 1.4 mW as signed off.
   W12  low      The AND gates add 2.0% of the placed cells,    The wording is corrected. The sign-off's size  Sign-off ``size`` check (60,051 placed, run
                 not the 1.2% the plan gave, and leave 1,949    check holds the ceiling.                       20)
                 cells under the ceiling of 62,000.
   ==== ======== ============================================== ============================================== ==============================================

The review found no fault in these cases: scan shift and capture, since an
entry's gate opens only in the cycle its AND passes the data and shift
takes the scan input (scan shift of run 20's netlist passed through 12,597
flip-flops); four-state reset, since the AND can only clear a bit while the
load condition is known low (the four-state reset check of run 20's
netlist passed); the function, since an entry clocks only in the cycle it
loads, where its input is unchanged (the old and new buffers, compared at
depths 2 and 4 over 200,000 random cycles outside the repository, gave no
mismatch, and a copy with the wrong pointer gave many); timing, where the
write-buffer gate enables went from 1.026 to 2.485 ns at slow and their
entries' inputs from 3.066 to 1.785 ns, with hold unchanged; and the
metal-only ECO, which taps none of the changed nets.
