..
   ==========================================================================
   10_release.rst : both revisions from one fresh clone, release 1.0
   ==========================================================================

=========================================================
Run 10: both revisions from one fresh clone, release 1.0
=========================================================

1 Runs
======

``make signoff`` ran twice, each time on a fresh clone of the repository
with a build folder of its own, eight threads in the flow and ``-j 8`` in
the sign-off command. The target cleans the tree, builds the base from the
RTL to GDS (``make finish``), builds the ECO revision on the base's routed
database (``make eco_rev eco_synth``), runs the whole sign-off of each
revision one after the other, and then the checks of the project's own and
the hand-off of both.

.. table:: The two fresh-clone runs

   ======= ========== ================ ============================================
   Run     Commit     Time             Outcome
   ======= ========== ================ ============================================
   10a     ce60b78    101 min          base SIGNOFF OPEN (mutants); ECO SIGNOFF
                                       FAIL on ``record`` (two figures not in
                                       ``runs/signoff.csv``), mutants open; every
                                       own check, proof, trace and hand-off step
                                       passed; the target exited 1
   10b     6f57fcf    117 min          base SIGNOFF OPEN (mutants); ECO SIGNOFF
                                       OPEN (mutants); every own check, proof,
                                       trace and hand-off step passed; the target
                                       exited 0
   ======= ========== ================ ============================================

Run 10a's ECO record check listed ``eco_cells_added_or_moved`` and
``timed_endpoints`` as not recorded, since run 09 had recorded the revision
from a partial run whose goals check lacked the frozen figures. The two
figures were written by ``signoff run signoff/window_fetch_eco.toml --only
frozen,bench,constrained,goals --record`` on run 10a's clone (61 and 55,591,
the values of run 10a's whole run) and committed as 6f57fcf. Those two rows
of ``runs/signoff.csv`` are all that changed between the two runs.

The clones lie outside the project's working copy, so the sign-off
command's ``lock`` check had no locked copy to compare with and printed
N/A in both runs. ``signoff run ... --only lock`` passed on 6f57fcf for
both configurations in the working copy, where the locked copy is present.

The base's routed DEF of run 10a is byte for byte that of run 08 (layout of
0bfa22c), and both revisions' routed DEFs of run 10b are byte for byte
those of run 10a. Every sign-off figure below equals runs 08 and 09.

The last lines of the whole sign-offs of run 10b were::

   SIGNOFF OPEN window_fetch (not signed off): 28 passed; open: mutants;
   not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN window_fetch-eco (not signed off): 29 passed; open: mutants;
   not applicable: lock, rebuilt, levels, faults

2 Figures
=========

.. table:: Whole sign-off of both revisions, run 10

   ================================== =============== ===============
   Figure                             Base            ECO revision
   ================================== =============== ===============
   Setup slack, func, slow corner     0.471 ns        0.463 ns
   Setup slack, shift, slow corner    1.372 ns        1.307 ns
   Hold slack, func, fast corner      0.099 ns        0.099 ns
   Hold slack, shift, fast corner     0.099 ns        0.099 ns
   Static IR drop                     0.092%          0.093%
   Power                              56.8 mW         58.1 mW
   Cells synthesized                  40,792          40,655
   Cells placed (placed_cells)        56,691          56,752
   Cells added, moved, resized        --              61, 0, 0
   Workload, cycles a macroblock      368.0           357.4
   B rows, cycles a macroblock        407.4           397.7
   4x4 stretch, cycles a macroblock   430.1           430.5
   High motion, cycles a macroblock   420.3           407.8
   Hit latency, cycles                11              11
   Coverage, lines and branches       100%, 98.1%     100%, 98.1%
   Mutants, all and control           25 and 19 of    25 and 19 of
                                      30 and 20       30 and 20
   Bench runs, seconds in all         40.4            47.2
   DRC, LVS, router faults            0               0
   ================================== =============== ===============

The bench's time is the sign-off command's ``rtl_simulation_s`` of run
10b. It follows the load of the machine: run 10a gave 37.1 s for the base
and 45.6 s for the ECO revision, and run 08 39.3 s for the base. The base's
twelve runs thus take 37 to 40 s against the 40 s that the command aims at,
and the ECO revision's runs, which carry its four added runs, 46 to 47 s;
the command prints a note and passes. The runs were not shortened.

The lines below are from run 10b's sign-off of the ECO revision::

   PASS  slack        39 of 39 items passed, 439 s
   PASS  frozen       6 of 6 items passed, 912 s
   OPEN  mutants      1 of 2 items passed, 2357 s
   PASS  lvs          12 of 12 items passed, 2607 s
   PASS  drc          3 of 3 items passed, 2664 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s

3 Checks of the project's own
=============================

The lines below are from run 10b; run 10a printed the same.

::

   core_clk at slow: 11931 clock pins, 9 of SRAMs
     insertion 2.166 ns (limit 2.7), skew 0.306 ns (limit 0.6), mean arrival 1.972 ns
   core_clk at fast: 11931 clock pins, 9 of SRAMs
     insertion 1.113 ns (limit 2.7), skew 0.200 ns (limit 0.6), mean arrival 0.968 ns
   fabric_clk at slow: 543 clock pins, 2 of SRAMs
     insertion 1.488 ns (limit 2.7), skew 0.107 ns (limit 0.6), mean arrival 1.416 ns
   scan_shift_tb: PASS, 12463 flip-flops in 8 chains
   reset_x_tb: PASS, control outputs known through 8 cycles of reset and 64 after
   (ECO revision) core_clk at slow: 11937 clock pins, 9 of SRAMs
     insertion 2.166 ns (limit 2.7), skew 0.306 ns (limit 0.6), mean arrival 1.972 ns
   (ECO revision) scan_shift_tb: PASS, 12469 flip-flops in 8 chains
   (ECO revision) reset_x_tb: PASS, control outputs known through 8 cycles of reset and 64 after
   Verdict: EQUIVALENT (exit 0) ... mode replace            (patched RTL against its synthesis)
   Verdict: EQUIVALENT (exit 0) ... mode strict, register by register   (that synthesis against the routed ECO netlist)
   trace_compare: 32832 transfers equal, cycle for cycle
   TRACE COMPARE PASS
   RESET DOMAINS PASS
   pin order: 497 signal pins, the same in both revisions
   refused as it must be: ^> east [0-9.]* pix_valid

Each own check's bad input was refused (``own_cases``, ``handoff_cases``).
The ECO bench passed its twelve runs and the two threshold runs, and the
trace deltas passed. The hand-off wrote and read back both revisions; the
ECO revision's netlist with supplies has 56,770 power and 56,761 ground pins,
all on ``VDD`` and ``VSS``, and its signal connections equal those of the
netlist without supplies.

4 Change of the bench
=====================

The ``fabric_reset`` run drew some fabric reset lengths from three fabric
cycles up, which at the bench's periods is shorter than the four core
cycles that the interface requires (section 7 of the interface
specification). With seed 1 no draw fell below the minimum, but seeds 2, 5
and 7 broke the rule on the old bench (``fabric_rst_n alone low for
30.072 ns, less than 4 core_clk periods``). In ce60b78 the wait is raised to
the shortest allowed reset where a draw falls below it. The seed-1 output is
unchanged line for line, and seeds 2 to 7 pass.

5 Release 1.0
=============

Release 1.0 is 6f57fcf, the commit of run 10b. Neither revision is signed
off: each stops at SIGNOFF OPEN with the mutant check the only miss, 25 of
30 caught against a bar of 26, listed in ``signoff/pending`` after three
attempts. ``signoff run --release`` was not run, since its bars allow
nothing open.

6 Not run
=========

The hand-off netlists with supplies have not been through LVS; the sign-off
command's LVS compares the GDS with the routed database. No further attempt
on the mutant survivors was made in this run.
