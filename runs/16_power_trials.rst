..
   ==========================================================================
   16_power_trials.rst : layout measures for power on release 1.1's RTL
   ==========================================================================

=========================================================
Run 16: layout measures for power on release 1.1's RTL
=========================================================

1 Trials
========

The layout measures of the power plan (specification, section 8, P1, P2
and P5) were tried one at a time on the RTL and placement of release 1.1,
each from the stage that it changes, in scratch build folders. Each routed
layout was measured by the sign-off's power check alone (``signoff run
--only power``, about 6 minutes), with the same workload and activity
method as the whole sign-off. Trials that looked closed were also timed by
``--only slack,clocks,electrical`` or ``--only constrained`` and by ``make
clock_check``. Before routing, the tree stage was compared by the estimate
of ``scripts/power_estimate.tcl``, which takes the pin activity of run 14.

.. table:: Workload power of the trials, in mW (sign-off power check)

   ====== ================================================= ======= ====== ========== ======== =====
   Trial  Change                                            Total   Clock  Flip-flops Combin.  Macro
   ====== ================================================= ======= ====== ========== ======== =====
   14     release 1.1 (run 14)                              58.321  10.140 15.990     5.839    26.352
   T1     tree sized by load, no ``-tree_buf sg13g2_buf_16`` 56.794  8.625  15.977     5.832    26.359
   T3     T1, spares behind gates with a tie-low enable     56.125  8.435  15.409     5.926    26.354
   T4     T1, spares behind gates with an enable flip-flop  56.160  8.536  15.488     5.782    26.354
   T5     T1, cells with slack sized down after the tree    56.051  8.431  15.410     5.858    26.353
   ====== ================================================= ======= ====== ========== ======== =====

2 Tree sized by load (T1)
=========================

Without ``-tree_buf sg13g2_buf_16`` the tree builder sizes each cell by its
load. The tree stage's estimate fell from 8.41 to 7.24 mW of clock power,
and the 630 ``sg13g2_buf_16`` of release 1.1 became 44, beside 1,383
``sg13g2_buf_4``, 641 ``sg13g2_buf_2`` and 359 ``sg13g2_buf_8``. The routed
layout measured 1.53 mW less, all of it in the clock network.

.. table:: Timing of T1 against release 1.1 (slow corner unless named)

   ================================== ============= =============
   Figure                             Release 1.1   T1
   ================================== ============= =============
   Setup slack (sign-off)             0.342 ns      0.709 ns
   Hold slack (sign-off, fast)        0.086 ns      0.098 ns
   Clock slew at typical (sign-off)   98.4 ps       96.3 ps
   core_clk insertion (clock check)   2.215 ns      2.349 ns
   core_clk skew (clock check)        0.342 ns      0.405 ns
   core_clk insertion, fast           --            1.131 ns
   core_clk skew, fast                --            0.220 ns
   fabric_clk insertion and skew      --            1.471 and 0.076 ns
   ================================== ============= =============

The sign-off's slack, clocks and electrical checks passed. The insertion
delay and skew stay within the clock check's 2.7 and 0.6 ns. A second tree
stage with slew aims of 200 ps within the tree and 250 ps at the registers
estimated a further 0.15 mW less, but took the registers' slew to 206 ps at
the slow corner, against a limit of 150 ps at the typical corner, and was
not routed.

3 Spare flip-flops behind gates (T3, T4)
========================================

T3 put the 115 spare flip-flops and four new fabric-side spares behind 15
gates whose enables were tied low. It saved 0.67 mW, but the sign-off's
constrained check failed, as the review of the power plan had foreseen
(case W1):

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 609 s
         fail endpoints/func: 88 endpoints are unconstrained: scan_out[0], scan_out[5],
         u_advance_l0.bank_beats[2][5]$_DFFE_PP0P_/SCD, ... and 83 more

The timer takes a gate with a constant enable for a stopped clock, so the
spares launch nothing and the scan links behind them go untimed, in the
shift mode too. T4 drives each gate's enable from a flip-flop whose D is
tied low instead. The constrained check then passed (19 of 19 items,
55,853 endpoints timed), the floorplan check counted 119 islands, 1,655
spare cells and 15 gates with their enable flip-flops and tie cells, and
the saving was 0.63 mW, the enable flip-flops costing about 0.04 mW.

4 Downsizing after the tree (T5)
================================

``repair_timing -recover_power 100 -setup_margin 0.3`` after the tree's
timing repair sized 1,394 cells down and 122 up and rebuilt 144 cones of
logic, for 0.3% less cell area and 0.74 mW less power. The review of the
plan (case W4) showed that it also takes slack from the grant paths that
the metal-only ECO's taps are sized on, so the flow now keeps the advance
controllers' cells out of it. That form was not tried alone.

5 Not done here
===============

The trials were not taken through the whole sign-off, and their bench,
equivalence, DRC and LVS were not run. They used release 1.1's RTL, so the
register gating of the plan (P3, P4) is not in them.
