..
   ==========================================================================
   19_release.rst : both revisions from one fresh clone, release 1.2
   ==========================================================================

==========================================================
Run 19: both revisions from one fresh clone, release 1.2
==========================================================

1 Run
=====

``make signoff`` ran on a fresh clone of 03c2126 beside the locked files,
with a build folder of its own, eight threads in the flow and ``-j 8`` in
the sign-off command. 03c2126, release 1.2, holds the design, flow and
checks of 5b790b8, with the sign-off figures recorded by ``--record``. A first clone of 5b790b8 (run 19a) built the
same layouts, byte for byte, and failed only the sign-off's ``record``
check, whose figures were still release 1.1's::

   FAIL  record       17 of 20 items passed, 0 s
         fail power_mw: 49.275, recorded as 58.321 (within 1.17)
         fail setup_slack_ns: 0.18776, recorded as 0.47091 (within 0.174)
         fail wire_length_um: 5.2517e+06, recorded as 5.044e+06 (within 1.01e+05)

The figures were then recorded from the working copy's layouts, which equal
run 19a's (``signoff run --only power,slack,routing --record`` on each
revision), and run 19 was made on the commit that holds them. It took 72
minutes and exited 2. Its line for the ECO revision's whole sign-off
stopped at once with ``SIGNOFF ERROR: build/signoff/window_fetch-eco holds
files that signoff did not write``: the sign-off of run 19a, stopped when
run 19 began, wrote a traceback into the new clone's folder of the same
path. The file was removed, and the same command (``signoff run
signoff/window_fetch_eco.toml -j 8``) was run by hand on run 19's build,
which took 39 minutes. The make target's other steps ran as usual, and one
of them failed (section 4).

The last lines of the two whole sign-offs were::

   SIGNOFF OPEN window_fetch (not signed off): 29 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN window_fetch-eco (not signed off): 29 passed; open: mutants, goals;
   not applicable: rebuilt, levels, faults

Neither revision is SIGNOFF PASS. The mutant check catches 24 of 30 in
both against the bar of 26, and the ECO revision's power goal fails at
50.731 mW against 50.0::

   OPEN  goals        6 of 7 items passed, 0 s
         fail power_mw: 50.731 (at most 50)

Both are listed in ``signoff/pending`` with their reasons. Every other check
of the sign-off passed, and the ``record`` check found every figure within
2% of ``runs/signoff.csv``.

2 Figures
=========

.. table:: Whole sign-off of both revisions, run 19

   ================================== =============== ===============
   Figure                             Base            ECO revision
   ================================== =============== ===============
   Setup slack, func, slow corner     0.188 ns        0.169 ns
   Setup slack, shift, slow corner    1.126 ns        1.112 ns
   Hold slack, func, fast corner      0.078 ns        0.078 ns
   Static IR drop                     0.073%          0.075%
   Power                              49.27 mW        50.73 mW
   Power, macros                      26.27 mW        27.02 mW
   Power, flip-flops                  10.58 mW        10.97 mW
   Power, clock network               6.79 mW         6.89 mW
   Power, combinational               5.63 mW         5.86 mW
   Workload energy                    56,949 nJ       56,947 nJ
   Cells synthesized                  40,263          40,188
   Cells placed (placed_cells)        58,781          58,781
   Workload, cycles a macroblock      368.0           357.4
   High motion, cycles a macroblock   420.3           407.8
   Hit latency, cycles                11              11
   Coverage, lines and branches       100%, 97.8%     100%, 97.8%
   Mutants, all and control           24 and 19       24 and 19
   Bench runs, seconds in all         38.0            42.7
   DRC, router faults                 0, 0            0, 0
   ================================== =============== ===============

3 Against release 1.1
=====================

.. table:: Release 1.2 (run 19) against release 1.1 (run 14)

   ================================== ============= ============= ============= =============
   Figure                             Base 1.1      Base 1.2      ECO 1.1       ECO 1.2
   ================================== ============= ============= ============= =============
   Power                              58.32 mW      49.27 mW      59.63 mW      50.73 mW
   Clock network power                10.14 mW      6.79 mW       10.18 mW      6.89 mW
   Flip-flop power                    15.99 mW      10.58 mW      16.29 mW      10.97 mW
   Setup slack, worst                 0.342 ns      0.188 ns      0.320 ns      0.169 ns
   Hold slack, worst                  0.086 ns      0.078 ns      0.086 ns      0.078 ns
   Static IR drop                     0.098%        0.073%        0.099%        0.075%
   Wire length                        5,089,756 um  5,251,695 um  5,099,119 um  5,262,147 um
   Cells placed                       58,435        58,781        58,435        58,781
   Utilization, routed                54.5%         54.5%         54.5%         54.5%
   ================================== ============= ============= ============= =============

The power falls by 9.0 mW on the base and 8.9 mW on the ECO revision, 2.2
mW of it from the layout (run 16) and the rest from the register gates of
the RTL (run 17). The ECO revision's figure stays 0.73 mW over the goal,
which ``signoff/pending`` lists after three attempts. Setup slack fell
from 0.342 to 0.188 ns: the worst paths now end at the enables of the read
aligner's queue gates, whose clock pins the larger tree reaches 0.9 ns
before the launching register (run 18, section 2.4). Hold slack fell from
0.086 to 0.078 ns.

4 Checks of the project's own
=============================

The project's own steps passed, with one exception. ``make warning_timing``
timed all 401 gate enables and met them (worst 0.475 ns at slow, at a gate
of the read aligner's queue), but the advance controllers' gates keep only
0.863 ns against the 1.0 ns that the plan reserves for the ECO's taps, so
the check failed (listed in ``signoff/pending``). The ECO revision built on
this base, taps included, meets setup with 0.169 ns. The lines below are
from run 19::

   core_clk at slow: 12060 clock pins, 9 of SRAMs
     insertion 2.405 ns (limit 2.7), skew 0.460 ns (limit 0.6), mean arrival 2.090 ns
   fabric_clk at slow: 548 clock pins, 2 of SRAMs
     insertion 1.580 ns (limit 2.7), skew 0.152 ns (limit 0.6), mean arrival 1.492 ns
   scan_shift_tb: PASS, 12597 flip-flops in 8 chains
   reset_x_tb: PASS, control outputs known through 8 cycles of reset and 64 after
   TRACE COMPARE PASS
   trace_delta: workload: 32832 transfers equal in order, tag and data
   worst advance controller enable         0.863 ns  u_advance_l0.u_push_gate.u_cell/GATE
   FAIL: an advance controller's gate enable keeps under 1.0 ns for the ECO's taps
   pin order: 497 signal pins, the same in both revisions

The ECO revision's clock check gave 2.409 ns and 0.464 ns for core_clk at
slow, its scan shift passed the same 12,597 flip-flops, and ``make
eco_equivalence`` was EQUIVALENT in both steps. The reset-domain check, the
ECO's bench and traces, the bad inputs of every own check and the hand-off
of both revisions passed.

5 Power by unit and clock tree
==============================

``runs/19_release/power_base_run14.rst`` and ``power_base_run19.rst`` hold
the summary tables of ``scripts/power_analysis.py --summary`` for the base
of releases 1.1 and 1.2: power by kind and by unit, clock-tree cells by
size, clock wire length and capacitance, and the flip-flops clocked in most
cycles. The clock tree's cells ahead of the gates fell from 407 to 180
nets on the core clock, with 65.8 mm of wire against 96.4 mm, and the
flip-flops clocked in most cycles from 1,987 (9.28 mW) to 566 (2.75 mW).
The 630 ``sg13g2_buf_16`` of release 1.1 became 44.
