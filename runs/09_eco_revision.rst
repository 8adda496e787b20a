..
   ==========================================================================
   09_eco_revision.rst : the functional ECO on the routed base
   ==========================================================================

=============================================
Run 09: the functional ECO on the routed base
=============================================

1 Runs
======

The ECO revision was built by ``make eco_rev eco_synth`` on 52e3ec1 from the
signed-off base of run 08 (the base's DEF rebuilt at 52e3ec1 is byte for
byte that of run 08). The whole sign-off ran with ``signoff run
signoff/window_fetch_eco.toml -j 8`` (35 min). Its only failures were the
mutant check, which then had no row in ``signoff/pending``, and the record
check, which had no recorded figures of the revision; both are mended in the
commit of this record (a pending row, and ``--record`` on the checks that
give the main figures). The last line was::

   SIGNOFF FAIL window_fetch-eco (not signed off): mutants failed (25 of 30
   caught, bar 26), record failed (no row in runs/signoff.csv); every other
   check passed

``make eco_equivalence``, ``make eco_own_checks`` and ``make handoff`` ran on
the same layout. The earlier development runs on a four-thread base of
93f54be are kept in the sections below where their figures are the same.

.. table:: Whole sign-off of the ECO revision against the base

   ================================== =============== ===============
   Figure                             Base, run 08    ECO, run 09
   ================================== =============== ===============
   Setup slack, slow corner           0.471 ns        0.463 ns
   Hold slack, fast corner            0.099 ns        0.099 ns
   Static IR drop                     0.092%          0.093%
   Power                              56.8 mW         58.1 mW
   Cells synthesized                  40,792          40,655
   Cells placed (placed_cells)        56,691          56,752
   Cells added, moved, resized        --              61, 0, 0
   Workload, cycles a macroblock      368.0           357.4
   High motion, cycles a macroblock   420.3           407.8
   Hit latency, cycles                11              11
   Coverage, lines and branches       100%, 98.1%     100%, 98.1%
   Mutants, all and control           25 and 19 of    25 and 19 of
                                      30 and 20       30 and 20
   DRC, LVS, router faults            0               0
   ================================== =============== ===============

2 Change
========

``eco/grant_change.tcl`` found every net by query. The table below gives the
nets of the base that the bank terms use, where ``~`` marks a net that holds
the complement and takes an inverter.

.. table:: Nets of the base found by truth table

   ======= ==== ====================== ===================== ================
   List    Bank ``write_valid``        ``~needs_advance``    ``read_en``
   ======= ==== ====================== ===================== ================
   0       0    ``~_6009_``            ``_6024_``            ``_4743_``
   0       1    ``~_5981_``            ``~_5997_``           ``_4744_``
   0       2    ``~_5907_``            ``_5927_``            ``_4745_``
   1       0    ``~_5719_``            ``_5672_``            ``_4746_``
   1       1    ``~_5736_``            ``_5735_``            ``_4747_``
   1       2    ``~net14261``          ``_5752_``            ``_4748_``
   ======= ==== ====================== ===================== ================

``read_wait`` is the output of ``u_read_align_l0._4607_`` and
``u_read_align_l1._4633_``, each of which gained an ``or2`` with the hold in
front of its loads. List 0's three flip-flops joined the split leaf
``u_advance_l0_spare_leaf`` (7 loads after). List 1's went to
``clkbuf_leaf_151`` (8 loads after), ``clkbuf_leaf_164`` and
``clkbuf_leaf_150``, the leaves with a free load nearest to the controller's
grant registers. Scan chains 2 and 3 grew from 1,987 to 1,990 flip-flops.
The stage took 123 fill cells out and put 115 in.

The first placement of the bank terms, at the middle of the cells that they
connect, left setup at -0.691 ns after routing. ``u_read_align_l1`` lies
about 800 um from its controller, so the terms went far from the grant, and
the grant's ``needs_advance`` net of list 1, bank 2, drove 164 fF. The terms
are now tapped where each net reaches the grant and placed there. The
stage's legalization also took the macros' halos for free sites at the ends
of the rows beside them until it counted the hard placement blockages.

.. table:: Timing of the ECO stage, func mode, extracted wires (ns)

   ======================================== ============ ===========
   Layout                                   Setup        Hold
   ======================================== ============ ===========
   Base                                     0.482        0.110
   Terms at the middle of their cells       -0.691       0.110
   Terms at the grant (c54cea1)             0.474        0.110
   ======================================== ============ ===========

3 Proof
=======

The routed netlist of the revision is proven against the patched RTL through
the patched tree's synthesized netlist. The RTL against that netlist passed
in mode replace, and that netlist against the routed one passed register by
register, 12,469 registers in each. The direct proof of the routed netlist
against the RTL, with the job of the base, ended with exit 2 (no answer)
after about six minutes, and so did the same proof of the base's routed
netlist, with 7,653 compare points left undecided by the ladder of synthesis
stages and 303 registers without a partner. The base's routed netlist is
equal to its placed netlist register by register. ``make eco_cases`` gives
the proof a change whose hold of list 0 is decided at phase 1, and the
second step refuses it at ``u_advance_l0.read_hold$_DFF_PP0_``.

4 Sign-off checks
=================

The lines below are from the sign-off command.

::

   PASS  structure    7 of 7 items passed, 53 s
   PASS  placement    3 of 3 items passed, 70 s
   PASS  crossings    7 of 7 items passed, 107 s
   PASS  antenna      1 of 1 items passed, 125 s
   PASS  frozen       6 of 6 items passed, 217 s
   PASS  equiv        6 of 6 items passed, 353 s
   PASS  electrical   19 of 19 items passed, 505 s
   PASS  slack        39 of 39 items passed, 507 s
   PASS  clocks       16 of 16 items passed, 810 s
   PASS  routing      6 of 6 items passed, 872 s
   ERROR goals        3 of 6 items passed, 0 s
   cells_added=61 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=302
   pass eco_cells_added_or_moved: 61 (at most 150)
   pass bench_high_motion_cycles_per_macroblock: 407.8 (at most 420.2)

``frozen`` kept clock tree, pins, pin order, outline and placement, with the
six flip-flops allowed as new sinks. The goals that failed in the first run
read the bench's figures, which only the second run measured. The revision's
timing is given in the table below.

.. table:: Slack of the ECO revision at sign-off (ns)

   ===================== =========== ===========
   Figure                Setup       Hold
   ===================== =========== ===========
   func, slow corner     0.463       0.286
   func, fast corner     2.786       0.099
   shift, slow corner    1.307       0.286
   shift, fast corner    5.011       0.099
   ===================== =========== ===========

The base's high-motion figure, 420.3 cycles a macroblock, is from
``signoff run signoff/window_fetch.toml --only bench`` on 93f54be. The
simulator of ``make eco_trace`` gives 420.8 for the base and 408.4 for the
revision.

5 Checks of the project's own
=============================

The clock check counts 11,937 ``core_clk`` pins on the revision against
11,931 on the base, with the same insertion delay (2.166 ns slow, 1.113 ns
fast) and skew (0.306 ns slow, 0.200 ns fast). The scan shift passed through
every chain, and the four-state reset run passed.

6 Not run
=========

The frozen check was not run without its list of new flip-flops. The ECO's
mutant survivors are the base's, in lines that the patch leaves alone, and
no further attempt was made on the revision. The revision's netlist with
supplies is read back but has not been through LVS. ``signoff run
--release`` was not run, since neither revision passes.
