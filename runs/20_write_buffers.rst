..
   ==========================================================================
   20_write_buffers.rst : write-buffer inputs held, gate-enable reserve
   ==========================================================================

====================================================================
Run 20: write-buffer inputs held while shut, and the enable reserve
====================================================================

1 Cause
=======

Run 19 left the ECO revision at 50.73 mW, 0.73 mW over the goal, with the
base at 49.27 mW. The flip-flops drew 10.6 mW on the base, of which only
2.7 mW was in the 566 flip-flops clocked in most cycles. Most of the rest
was in registers whose clocks were already shut. The power table of run 19
gives the 1,168 flip-flops of the loaders' write buffers 2.27 mW, although
each loads in 5.4% of the cycles. Their D inputs toggled 0.342 times a
cycle, since every entry of a loader takes the same beat bus
(``{drain_addr, bt_data}``), which carries a new beat in about half of the
cycles.

The kit's Liberty gives ``sg13g2_sdfrbpq_1`` about 22 and 19 fJ for a rising
and a falling D input, against 11 fJ for a clock edge, because D moves the
master latch while the clock is low. A fit of run 19's flip-flop groups
gives 20 fJ a clock toggle and 42 fJ a D toggle, which reproduce the write
data register and the fallback stages within 3%. The D figure is twice the
Liberty's: the pin has two ``internal_power`` tables, one under
``!CLK * RESET_B * !SCE`` and one with no condition, and the sign-off's
power engine adds both while the clock is low (review case W11).

.. table:: Register groups whose D inputs toggle more often than they load, run 19 (``scripts/power_analysis.py``)

   ================================================ ===== ====== ======= =========
   Register group                                   Flops Power  Clocked D toggles
   ================================================ ===== ====== ======= =========
   Loaders' write-buffer entries                    1168  2.270  0.054   0.342
   Return buffer prefetch words                     390   1.097  0.148   0.438
   Read aligner 0, row entries                      708   0.406  0.051   0.059
   Read aligner 0, pieces                           240   0.384  0.131   0.144
   Pixel output skid                                276   0.174  0.014   0.101
   ================================================ ===== ====== ======= =========

Power is in mW, and the rates are per cycle of the register's clock.

2 Changes
=========

``ee1da94`` ANDs each write-buffer entry's input with its own load condition
(``push`` and the write pointer at that entry), so an entry sees the bus
only in the cycle it loads. The AND gates add 1,168 cells. The prefetch
words were left as they are. Their input is the return SRAMs' output,
which comes late in the cycle, and the words hold 0.7 mW at most.

``c9bda3f`` gives the advance controllers' gate enables a ``set_max_delay``
of the period less 1.2 ns in the flow after the tree, so that repair keeps
the 1.0 ns reserve of the metal-only ECO's taps. The layout of run 19 left
0.863 ns at the slow corner, and the gate timing check failed. The
constraint lives in ``flow/post_cts.tcl`` and goes to the flow's later
stages with the flow's SDC. The sign-off, the project's checks and the
hand-off read ``constraints/window_fetch.sdc``, which does not hold it.
The flow's SDC also reached the metal-only ECO stage, which then timed the
taps 1.2 ns short (review case W8). From 37c835d that stage removes the
bound when it loads the base and stops if it is still set, and its report
gives the enables' worst setup after the change (1.533 ns). The base's
layout does not change with it. The ECO revision's routes do, since the
incremental router orders nets by slack, and its figures below are those
of the rebuilt revision (run 20b).

With 1.753 ns of reserve, the check's bad input
``tests/cases/grant_enables_late.sdc`` (0.7 ns early) no longer failed. It
now takes 1.245 ns, which leaves 0.508 ns on this layout, so that it tests
the 1.0 ns floor and not only the sign (case W9), and the bad cases write
into a folder of their own (case W10).

3 Results
=========

The base was built from synthesis to GDS in the working copy at c9bda3f
and judged by a whole sign-off (``build/so_base20``). The ECO revision was
built on it by the same stage and judged by the sign-off's ``frozen``,
``slack``, ``electrical``, ``power`` and ``mutants`` checks. The table
compares both with release 1.1 (run 14) and with run 19.

.. table:: Run 20 against runs 14 and 19, base unless named

   ====================================== ============== ============== ==============
   Figure                                 Run 14         Run 19         Run 20
   ====================================== ============== ============== ==============
   Power                                  58.32 mW       49.27 mW       47.87 mW
   Power, macros                          26.35 mW       26.27 mW       26.28 mW
   Power, flip-flops                      15.99 mW       10.58 mW       8.96 mW
   Power, clock network                   10.14 mW       6.79 mW        7.14 mW
   Power, combinational                   5.84 mW        5.63 mW        5.49 mW
   Power, ``u_window_loader``             3.53 mW        3.17 mW        1.35 mW
   Power, ECO revision                    59.63 mW       50.73 mW       49.22 mW
   Clock cells: buf_16, buf_8, buf_4      630, 38, 333   44, 328, 2284  61, 316, 2094
   Clock cells: gates, all                330, 3157      401, 3057      401, 2872
   Clock wire                             534,489 um     538,454 um     526,334 um
   Setup slack, base and ECO              0.342, 0.320   0.188, 0.169   0.123, 0.152
   Hold slack, base and ECO               0.086, 0.086   0.078, 0.078   0.094, 0.093
   core_clk insertion and skew, slow      2.215, 0.342   2.405, 0.460   2.389, 0.425
   fabric_clk insertion and skew, slow    1.479, 0.096   1.580, 0.152   1.571, 0.093
   core_clk insertion and skew, fast      --             --             1.139, 0.223
   fabric_clk insertion and skew, fast    --             --             0.747, 0.053
   Static IR drop                         0.098%         0.073%         0.082%
   Cells synthesized and placed           40,792,        40,263,        41,696,
                                          58,435         58,781         60,051
   Utilization, placed (floorplan check)  52.8%          52.9%          53.0%
   Advance gate enables, slow             --             0.863          1.753
   Wire length                            5,089,756 um   5,251,695 um   5,065,927 um
   ====================================== ============== ============== ==============

Insertion delay and skew are in ns, from ``make clock_check``, and the
gate-enable figure is the worst setup slack of the advance controllers'
gates in ns, from ``make warning_timing``. The ECO revision's figures are
those of run 20b, rebuilt at 37c835d with the bound removed in the ECO
stage. The first build (0.137 ns of setup, 49.224 mW) had the same cells
and taps and other routes.

The write-buffer entries fell from 2.24 to 0.67 mW of internal power, with
their D inputs at 6.2 million toggles a second against 39.3. The base
lost 1.41 mW and the ECO revision 1.51 mW. The flip-flops lost 1.62 mW, the
combinational logic 0.14 mW with the AND gates counted, and the clock
network gained 0.34 mW. The placement moved and the tree came out with 61
``sg13g2_buf_16`` against 44, with 185 fewer clock cells in all. Both revisions
now meet 50 mW, the ECO revision with 0.78 mW to spare. Placed cells are
60,051 against the ceiling of 62,000 of the specification's limits.

The worst setup path now runs from the advance controller's front register
to the read aligner's queue (15 stages, 0.123 ns at the slow corner). Its
launching clock comes 0.49 ns after the capturing one. The paths of run
19 into the aligner's queue gates keep 0.907 ns
(``runs/20_write_buffers/worst_paths_run20.txt``, ``make worst_paths`` on
run 20's slow extraction).

4 Checks
========

The whole sign-off of the base ended with the ``record`` check failing on
the cell area and the synthesized cells, which the AND gates move by 2.4%
and 2.2%, besides the listed mutant check::

   FAIL  record       18 of 20 items passed, 0 s
         fail cell_area_um2: 1.2484e+06, recorded as 1.2186e+06 (within 2.44e+04)
         fail synth_cells: 41696, recorded as 40792 (within 816)
   SIGNOFF FAIL window_fetch (not signed off): 28 passed; failed: record; open: mutants;
   not applicable: frozen, rebuilt, levels, faults

The figures were then recorded from these layouts (``--only
power,slack,routing --record`` and ``--only size,placement --record`` on
each revision, 21680db). Every other check passed: DRC, LVS, antennas,
router faults, IR drop, gate-level simulation, equivalence, crossings,
coverage (100% of lines, 97.8% of branches) and the constraints.

The mutant check caught 24 of 30 on the base, the six survivors of run 19.
On the ECO revision it caught 25, having set aside the fallback aligner's
early byte write (``fallback_fetch.sv:640``) as a change that reaches only
reads no output uses. That analysis is limited in time, and on the base it
did not finish. A probe outside the repository logged every output port at
every edge of both clocks in all twelve bench runs, from two starting
states, for each of the six survivors on run 19's mutant netlist. No
output differed in any cycle, so no test of the bench can catch them.

The ECO stage's new check refused a base SDC whose bound runs through the
enables (``tests/cases/eco_bound_kept.sed``, ``make eco_cases``, with the
three cases of run 12 refused as before). The project's own checks passed
in the working copy: the trace comparison
(32,832 transfers equal cycle for cycle), the floorplan and scan targets,
the clock check at both corners, the gate and reset-pulse timing with both
bad inputs refused (401 enables, worst 0.771 ns; advance controllers 1.753
ns), and both steps of the ECO proof (EQUIVALENT, on both builds of the
ECO revision). The frozen check of the ECO revision kept 10 of 10 items,
with 0 cells added, removed, moved or resized and 175 nets rerouted. Scan
shift and the four-state reset check passed on the base's netlist in the
review (section 5). The hand-off and the ECO's bench were left to the
release run that follows (run 21).

5 Review
========

The change and the flow's bound were reviewed after this layout (review
cases W8 to W12 in the design review, section 6). The bound reaching the
ECO stage (W8), the bad input that tested only the sign (W9) and the bad
cases' reports (W10) were fixed as described above. The sign-off's double
count of the D-input energy (W11) and the cell count (W12) are stated in
the specification's section 8.

The shift mode's setup slack at slow fell from 1.126 ns in run 19 to 0.347
ns. The path runs from the ``core_rst_n`` pin, bounded at 7.5 ns in test
mode, through 37 buffers of repair to the resets of ``u_advance_l1``. It is
met, and the record notes it for the next layout.
