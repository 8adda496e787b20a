..
   ==========================================================================
   21_release.rst : both revisions from one fresh clone, release 1.2
   ==========================================================================

==========================================================
Run 21: both revisions from one fresh clone, release 1.2
==========================================================

1 Run
=====

``make signoff`` ran on a fresh clone of 72eba5f beside the locked files,
with a build folder of its own, eight threads in the flow and ``-j 8`` in
the sign-off command, and nothing else running on the machine. 72eba5f
holds the write-buffer change and the flow's gate-enable bound of run 20,
the ECO stage that removes that bound, and the sign-off figures recorded
from the working copy's layouts. A first attempt of the same target on the
same commit was stopped with the machine during its own checks; its two
whole sign-offs had ended as below, with the same power, slack and IR
figures. This record is of the second
attempt, which took 79 min 51 s and exited 0.

The ``record`` check of both revisions found every figure within its bound
of ``runs/signoff.csv``, which holds the figures of the working copy's
layouts (runs 20 and 20b): power, setup and hold slack, cell area and wire
length equal them to the digits printed (base 47.866 mW, 0.12305 ns,
0.093944 ns; ECO revision 49.225 mW, 0.15193 ns, 0.093427 ns). The MD5
sums of the routed DEFs are ``50d04a2767e854b8b72167cc4cdb0fd3`` (base)
and ``94db9aaadf85816a99b28bc50199c58a`` (ECO revision).

The last lines of the two whole sign-offs were::

   SIGNOFF OPEN window_fetch (not signed off): 29 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN window_fetch-eco (not signed off): 30 passed; open: mutants;
   not applicable: rebuilt, levels, faults

Neither revision is SIGNOFF PASS. The mutant check catches 24 of 30 on the
base and 25 on the ECO revision, against the bar of 26::

   OPEN  mutants      1 of 2 items passed, 1292 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   OPEN  mutants      1 of 2 items passed, 1595 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

On the ECO revision the sign-off set aside the fallback aligner's early
byte write (``fallback_fetch.sv:640``), whose analysis did not finish on
the base. Both rows are listed in ``signoff/pending``. Every other check
passed on both revisions, the power goal included, and the ``record``
check found every figure within its bound of ``runs/signoff.csv``.

2 Figures
=========

.. table:: Whole sign-off of both revisions, run 21

   ================================== =============== ===============
   Figure                             Base            ECO revision
   ================================== =============== ===============
   Setup slack, func, slow corner     0.123 ns        0.152 ns
   Setup slack, shift, slow corner    0.347 ns        0.306 ns
   Hold slack, worst                  0.094 ns        0.093 ns
   Static IR drop                     0.082%          0.084%
   Power                              47.87 mW        49.23 mW
   Power, macros                      26.28 mW        27.02 mW
   Power, flip-flops                  8.96 mW         9.26 mW
   Power, clock network               7.14 mW         7.23 mW
   Power, combinational               5.49 mW         5.71 mW
   Workload energy                    55,321 nJ       55,257 nJ
   Cells synthesized                  41,696          41,648
   Cells placed (placed_cells)        60,051          60,051
   Wire length                        5,065,927 um    5,076,307 um
   Workload, cycles a macroblock      368.0           357.4
   High motion, cycles a macroblock   420.3           407.8
   Hit latency, cycles                11              11
   Coverage, lines and branches       100%, 97.8%     100%, 97.8%
   Mutants, all and control           24 and 19       25 and 19
   Bench runs, seconds in all         22.2            35.5
   DRC, router faults                 0, 0            0, 0
   ================================== =============== ===============

.. table:: Release 1.2 (run 21) against release 1.1 (run 14) and the candidate of run 19

   ================================== ============= ============= ============= =============
   Figure                             Run 14, base  Run 19, base  Run 21, base  Run 21, ECO
   ================================== ============= ============= ============= =============
   Power                              58.32 mW      49.27 mW      47.87 mW      49.23 mW
   Power, ECO revision of the same    59.63 mW      50.73 mW      --            --
   Setup slack, worst                 0.342 ns      0.188 ns      0.123 ns      0.152 ns
   Hold slack, worst                  0.086 ns      0.078 ns      0.094 ns      0.093 ns
   Static IR drop                     0.098%        0.073%        0.082%        0.084%
   Cells placed                       58,435        58,781        60,051        60,051
   ================================== ============= ============= ============= =============

The base draws 10.45 mW less than release 1.1 and the ECO revision 10.40
mW less. Both meet the goal of 50 mW, the ECO revision with 0.77 mW to
spare. The worst setup path of the base runs from the advance controller's
front register to the read aligner's queue (``runs/20_write_buffers``).

3 Checks of the project's own
=============================

``make signoff`` ran these after the two sign-offs, in this order; each
passed, and each bad input was refused. The figures are from the same run.

.. table:: Checks of the project's own, run 21

   ============================================= ============================== ==============================
   Check                                         Base                           ECO revision
   ============================================= ============================== ==============================
   ``clock_check``, core_clk slow                insertion 2.389 ns, skew 0.425 insertion 2.388 ns, skew 0.423
   ``clock_check``, fabric_clk slow              insertion 1.571 ns, skew 0.093 the same
   ``clock_check``, core_clk fast                insertion 1.139 ns, skew 0.223 the same
   ``clock_check``, fabric_clk fast              insertion 0.747 ns, skew 0.053 the same
   ``scan_shift``, eight chains                  12,597 flip-flops pass         12,597 flip-flops pass
   ``reset_x``, control outputs through reset    none unknown                   none unknown
   ``own_cases``, three bad inputs               3 of 3 refused                 --
   ``eco_equivalence``, both steps               --                             EQUIVALENT, EQUIVALENT
   ``trace_compare``, workload against 03526b6   32,832 transfers equal         --                            
   ``eco_bench``, 12 entries and bad copies      --                             12 of 12 pass, 3 of 3 refused
   ``eco_trace``, workload and high motion       --                             32,832 and 4,428 equal in
                                                                                order, tag and data
   ``reset_domains`` and its bad input           pass, 1 of 1 refused           --
   ``warning_timing``, slow corner               401 enables timed, worst       --
                                                 setup 0.771 ns, hold 0.614 ns;
                                                 advance controllers 1.753 ns
   ``warning_timing``, reset pins                removal 1.010 ns (core) and    --
                                                 1.080 ns (fabric) at slow;
                                                 0.341 and 0.395 ns at fast
   ``warning_timing`` bad inputs                 2 of 2 refused                 --
   ``handoff``, views read back                  497 pins, 60,060 instances     497 pins, the same pin order
   ``handoff_cases``, moved pin                  refused                        --
   ============================================= ============================== ==============================

The hand-off's own timing of its written views (``func`` mode with the
written SPEF) read setup 0.262 ns and hold 0.290 ns at slow and hold 0.104
ns at fast on the base, and 0.285, 0.286 and 0.103 ns on the ECO revision.
These come from the flow's extraction, not the sign-off's, and stand beside
the sign-off's figures only as a read-back check.

The ECO stage reported 72 spare cells used (6 of 119 ``sdfrbpq_1``, 14
``xnor2_1``, 10 ``nand2_1``, 16 ``nor2_1``, 12 ``inv_1``, 12 ``mux2_1``, 2
``a22oi_1``) and two spare clock gates opened, and the advance
controllers' gate enables at 1.533 ns of setup after the change.

``make check_floorplan`` on the same clone's placement afterwards (it is a
CI step, not part of ``make signoff``): utilization 53.0% placed, 52.5%
without the spares, against 52.7% within 1.5 points; 119 spare islands
with 1,655 cells, 15 shut spare clock gates; pin order 0 out of order on
each edge; the floorplan and scan targets met.

4 Pictures
==========

``runs/layout.png`` and ``runs/spares.png`` are generated from this run's
routed base, in its clone: ``make picture PLACE_DIR=build/final`` (the
picture script on the routed DEF, 640 pixels wide), then ``convert
-colors 32 -strip`` to keep the file small; and ``make spare_picture``,
copied as written.

5 Power counted by state
========================

The goal is judged on the sign-off's figure (specification, section 8.1).
The specification also names two places where the sign-off's power engine
departs from a count by state, and ``scripts/power_analysis.py`` gives
both for this run from the same activity, Liberty and parasitics
(``runs/21_release/power_base_run21.rst`` and
``runs/21_release/power_eco_run21.rst``, generated from this run's clone by
the script as committed with them):

* The window banks and the queue. The engine weights each clock-pin table
  of an SRAM by the product of its enable duties, while every enabled
  cycle of a bank is exactly one read or one write. Counted by state, their
  clock pins draw 2.127 mW more on the base and 2.216 mW more on the ECO
  revision. The return SRAMs, each port of which only writes or only
  reads, come out the same either way.
* The scan flip-flops' D inputs. The engine adds the D pin's table without
  a condition to the one for the clock low, so a D toggle is counted twice
  (the fit in run 20's record). The second count is estimated as the D
  toggles times the first values of the conditional table: 1.495 mW on the
  base (73,210 million D toggles a second) and 1.550 mW on the ECO
  revision.

.. table:: Workload power of run 21, as signed off and counted by state

   ============================== ========== ============
   Figure                         Base       ECO revision
   ============================== ========== ============
   As signed off                  47.866 mW  49.225 mW
   Banks and queue, by state      +2.127 mW  +2.216 mW
   D inputs counted once          -1.495 mW  -1.550 mW
   Counted by state               48.499 mW  49.891 mW
   Goal                           50.0 mW    50.0 mW
   ============================== ========== ============

Counted by state, both revisions still meet the goal, the ECO revision by
0.11 mW rather than 0.77 mW. The two corrections are estimates of this
script's, not a second sign-off: the D-input figure rests on the fit in run
20's record, and neither includes the SRAMs' other pins, whose power the engine
reads from their own activity.

The two files also give this run's power by unit, the clock tree's cells by
size, and its wire length and capacitance ahead of and behind the
gates; ``runs/19_release/power_base_run14.rst`` gives the same tables for
release 1.1 (run 14), made by the script of that time, which had neither the count by
state nor the table of D toggles.
