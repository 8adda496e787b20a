..
   ==========================================================================
   14_release.rst : both revisions from one fresh clone, release 1.1
   ==========================================================================

=========================================================
Run 14: both revisions from one fresh clone, release 1.1
=========================================================

1 Run
=====

``make signoff`` ran on a fresh clone of c14a890 with a build folder of its
own, eight threads in the flow and ``-j 8`` in the sign-off command. The
target cleans the tree, builds the base with its spare cells from the RTL to
GDS, builds the ECO revision as a metal-only change on the base's routed
database, runs the whole sign-off of each revision one after the other,
and then the checks of the project's own and the hand-off of both. It took
102 minutes and exited 0.

The base's routed DEF is byte for byte that of run 11, and the ECO
revision's that of run 12 after its tie-net fix. The clone lies outside the
working copy, so the sign-off command's ``lock`` check had no locked copy to
compare with and printed N/A, as in run 10.

The last lines of the two whole sign-offs were::

   SIGNOFF OPEN window_fetch (not signed off): 28 passed; open: mutants;
   not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN window_fetch-eco (not signed off): 29 passed; open: mutants;
   not applicable: lock, rebuilt, levels, faults

Neither revision is SIGNOFF PASS. The mutant check catches 25 of 30
mutants in both against the bar of 26, with the five survivors and reasons
of ``signoff/pending``, as in release 1.0. Every other check passed.

2 Figures
=========

.. table:: Whole sign-off of both revisions, run 14

   ================================== =============== ===============
   Figure                             Base            ECO revision
   ================================== =============== ===============
   Setup slack, func, slow corner     0.342 ns        0.320 ns
   Setup slack, shift, slow corner    1.260 ns        1.275 ns
   Hold slack, func, fast corner      0.086 ns        0.086 ns
   Hold slack, shift, fast corner     0.086 ns        0.086 ns
   Static IR drop                     0.098%          0.099%
   Power                              58.3 mW         59.6 mW
   Cells synthesized                  40,792          40,655
   Cells placed (placed_cells)        58,435          58,435
   Cells added, removed, moved,       --              0, 0, 0, 0
   resized
   Nets rerouted                      --              268
   Workload, cycles a macroblock      368.0           357.4
   B rows, cycles a macroblock        407.4           397.7
   4x4 stretch, cycles a macroblock   430.1           430.5
   High motion, cycles a macroblock   420.3           407.8
   Hit latency, cycles                11              11 (10 in a lag)
   Coverage, lines and branches       100%, 98.1%     100%, 98.1%
   Mutants, all and control           25 and 19 of    25 and 19 of
                                      30 and 20       30 and 20
   Bench runs, seconds in all         32.2            30.7
   DRC, LVS, antenna, router faults   0               0
   ================================== =============== ===============

The ECO revision's frozen check passed its ten items: base layers,
placement, clock tree, pins, pin order, outline, and TopVia1, TopMetal1,
TopVia2 and TopMetal2 unchanged from the base's routed DEF. Its goals hold
``eco_cells_changed`` at 0 and the high-motion figure below the base's 420.3.

The lines below are from run 14's sign-off of the ECO revision::

   PASS  slack        39 of 39 items passed, 436 s
   PASS  frozen       10 of 10 items passed, 625 s
   OPEN  mutants      1 of 2 items passed, 1732 s
   PASS  lvs          12 of 12 items passed, 1904 s
   PASS  drc          3 of 3 items passed, 1955 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s

3 Against release 1.0
=====================

The grant-path slack is the worst setup slack of the paths from each
advance controller's grant registers, timed in sta on the sign-off's slow
parasitics of each run. The ECO's taps on the grant nets cost list 1 at
most 0.024 ns, within the plan's bound of 0.5 ns.

.. table:: Release 1.1 (run 14) against release 1.0 (run 10)

   ================================== ============= ============= ============= =============
   Figure                             Base 1.0      Base 1.1      ECO 1.0       ECO 1.1
   ================================== ============= ============= ============= =============
   Spare cells                        none          1,603         none          1,603, 71
                                                                                used
   Cells added by the ECO             --            --            61            0
   Nets rerouted by the ECO           --            --            302           268
   Setup slack, worst                 0.471 ns      0.342 ns      0.463 ns      0.320 ns
   Grant-path setup slack, list 0     1.42 ns       1.09 ns       not timed     1.09 ns
   and list 1                         and 1.06 ns   and 1.20 ns                 and 1.18 ns
   Hold slack, worst                  0.099 ns      0.086 ns      0.099 ns      0.086 ns
   Power                              56.8 mW       58.3 mW       58.1 mW       59.6 mW
   Static IR drop                     0.092%        0.098%        0.093%        0.099%
   Bench runs, seconds in all         40.4          32.2          47.2          30.7
   Base layers shared by the two      no                          yes
   revisions
   ================================== ============= ============= ============= =============

4 Checks of the project's own
=============================

Every step of the project's own passed. The lines below are from run 14::

   core_clk at slow: 12046 clock pins, 9 of SRAMs
     insertion 2.215 ns (limit 2.7), skew 0.342 ns (limit 0.6), mean arrival 2.005 ns
   fabric_clk at slow: 543 clock pins, 2 of SRAMs
     insertion 1.479 ns (limit 2.7), skew 0.096 ns (limit 0.6), mean arrival 1.425 ns
   scan_shift_tb: PASS, 12578 flip-flops in 8 chains
   reset_x_tb: PASS, control outputs known through 8 cycles of reset and 64 after
   (ECO revision) scan_shift_tb: PASS, 12578 flip-flops in 8 chains
   (ECO revision) reset_x_tb: PASS, control outputs known through 8 cycles of reset and 64 after
   Verdict: EQUIVALENT (exit 0) ... mode replace            (patched RTL against its synthesis)
   Verdict: EQUIVALENT (exit 0) ... mode strict, register by register   (that synthesis against the
                                                            routed ECO netlist with the spares settled)
   trace_compare: 32832 transfers equal, cycle for cycle
   trace_delta: high_motion: high_motion_cycles_per_macroblock 420.3 in the base, 407.8 in the ECO revision
   RESET DOMAINS PASS
   worst enable setup slack                0.865 ns  (slow)
   worst enable hold slack                 0.263 ns  (fast)
   gate_reset_timing: PASS at the slow corner
   gate_reset_timing: PASS at the fast corner
   pin order: 497 signal pins, the same in both revisions
   refused as it must be: ^> east [0-9.]* pix_valid

Each own check's bad input was refused (``own_cases``, the reset-domain
check's bad case, the gate timing's bad constraints and ``handoff_cases``).
The clock check gives the same figures on the ECO revision, whose tree is
the base's. The hand-off wrote and read back the views of both revisions,
with their scan and spare lists.
