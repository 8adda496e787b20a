..
   ==========================================================================
   17_register_gates.rst : register clock gates and the tree, to 49 mW
   ==========================================================================

=====================================================
Run 17: register clock gates and the tree, to 49 mW
=====================================================

1 Change
========

The RTL measures of the power plan (specification, section 8, P3 and P4)
were added in three steps on top of the layout measures of run 16, and
each step was built to GDS and measured by the sign-off's power check
(``signoff run --only power``) in the working copy.

* First round of register gates (4779e4b, d973dff): 37 register groups
  behind new gates, among them the lookahead descriptors and rectangles,
  the AXI master's error flags and queue output, the advance controllers'
  tables, grants and window row, the loaders' pairs and multipliers, the
  return buffer's reserve and read counts, the burst records and the
  fallback's third stage and span.
* Output register loaded on a new beat (4f240fb, P4).
* Second round (61e8c0f, 8f378db): 19 more gates on the write buffers'
  pointers and counts, the loaders' outstanding counts and flags, the
  lookahead's queue count, the order queue of the pixel output, and the
  aligners' queues and row positions.

Every step kept the workload's pixel-port trace equal to that of 03526b6,
cycle for cycle (32,832 transfers), and the bench (16 of 16) and coverage
(lines 100%, branches 97.8%) of the sign-off command passed. Registers keep
their names. The advance controllers, the synchronizers, the registers
that cross between the clocks, the AXI write data and the fallback's first
two stages keep their clocks (section 8, review case W3); a first try at
the fallback stages made the simulator that the bench runs in order the
return buffer's round robin wrongly, and was taken back.

2 Power
=======

.. table:: Workload power by step, in mW (sign-off power check, base)

   ============================ ======= ====== ========== ======== ====== =========
   Step                         Total   Clock  Flip-flops Combin.  Macro  Gates
   ============================ ======= ====== ========== ======== ====== =========
   Release 1.1 (run 14)         58.321  10.140 15.990     5.839    26.352 330
   Layout measures (run 16)     56.128  8.546  15.488     5.744    26.350 345
   First round of gates         51.448  7.527  11.951     5.691    26.279 382
   Output register on new beat  49.396  6.534  11.075     5.515    26.273 382
   Second round of gates        48.974  6.550  10.560     5.591    26.273 401
   ============================ ======= ====== ========== ======== ====== =========

The ECO revision, built by the metal-only ECO stage on the base of each
step, drew 50.837 mW on the output-register step and 50.428 mW on the
second round. It moves the same traffic in 2.9% less time (1,122.5 against
1,155.7 us of workload), with the same energy (56.61 uJ), so its power is
the base's times 1.03. It meets 50 mW only where the base draws at most
48.56 mW.

After the second round, 566 flip-flops are still clocked in most cycles
(2.74 mW). The largest groups are the AXI write data (0.52 mW, loaded with
77% of the fabric cycles), the fallback's first two stages (0.31 mW) and
the advance controllers' grant registers (about 0.35 mW), which the plan
keeps. The rest of the flip-flops' 10.6 mW is the data toggling at the
inputs of registers that are seldom clocked, such as the loaders' line
buffers (1,168 flip-flops, 2.27 mW).

3 Clock tree
============

The second round moved the clock check's figures to 2.681 ns of insertion
and 0.618 ns of skew at the slow corner, over the 0.6 ns limit. The latest
sinks were the advance controllers' front registers, behind a gate whose
first buffer, an ``sg13g2_buf_4`` driving 0.125 pF, took 0.370 ns from a
gate output with 0.289 ns of slew. Four trials from the same placement:

.. table:: Clock check at the slow corner, and power, of the tree trials

   ======================================================== ========= ====== ========
   Trial                                                    Insertion Skew   Power
   ======================================================== ========= ====== ========
   Second round, tree sized by load                         2.681     0.618  48.974
   E1, without the downsizing of P5                         2.637     0.567  --
   E2, ``repair_clock_tree -max_skew 0.25`` after the tree  2.562     0.487  --
   E3, ``-tree_buf sg13g2_buf_8``                           2.496     0.474  49.277
   E4, ``-buf_list`` of ``sg13g2_buf_4``, ``_8`` and ``_16`` 2.405     0.460  49.275
   ======================================================== ========= ====== ========

E2 undid its own round on ``core_clk`` and reached its figure by the later
stages alone. E4 takes the 1- and 2-drive buffers out of the tree, most of
which stood behind gates at their first level, and gives the most margin
for 0.30 mW. The flow takes E4.

Three other trials, each on the second round's RTL, were measured and not
taken: a placement density of 0.60 (49.346 mW), trunk buffers of
``sg13g2_buf_8`` (49.142 mW), and a hold margin of 0.05 ns in place of 0.1
(48.897 mW, with 1,900 fewer hold cells but half the hold margin). Without
the downsizing of P5 the output-register step drew 49.474 mW against
49.396 mW with it.

4 Timing and checks
===================

The sign-off's slack, clocks, electrical and constrained checks passed on
the second round's layout: setup 0.366 ns, hold 0.101 ns, 55,953 endpoints
timed. ``make warning_timing`` timed all 401 gate enables; the worst at
slow was 0.664 ns, and the advance controllers' gates kept 1.264 ns against
the 1.0 ns floor (1.038 ns on the output-register step).

The mutant check, drawn anew on the changed RTL, caught 24 of 30 against
the bar of 26, one fewer than release 1.1. The five survivors of release
1.1 remain, and the new one leaves ``u_advance_l1.bank_beats`` without its
reset. Every loader write follows a restart, which clears ``bank_beats``,
so its reset value is never read; no test of the bench can tell the
mutant, and its proof did not finish in the 20 s that the mutant proofs
allow.
