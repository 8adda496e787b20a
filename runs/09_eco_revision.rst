..
   ==========================================================================
   09_eco_revision.rst : the functional ECO on the routed base
   ==========================================================================

=============================================
Run 09: the functional ECO on the routed base
=============================================

1 Runs
======

The base was built by ``make finish NUM_CORES=4`` from synthesis of commit
93f54be, whose clock tree splits the leaf nearest each controller's lag
registers (3 min 12 s to GDS). On it, commit c54cea1 ran the commands below,
each on four threads.

.. table:: Commands and results

   ========================================= ============ =========================================
   Command                                   Time         Result
   ========================================= ============ =========================================
   ``make eco_rev``                          56 s         GDS, 61 cells added, none moved
   ``make eco_equivalence``                  25 s         both steps exit 0
   ``make eco_cases``                        1 min 50 s   both bad changes refused
   ``make eco_clock_check``                  3 min 15 s   passes at slow and fast
   ``make eco_scan_shift``                   4 min 14 s   PASS, 12,469 flip-flops in 8 chains
   ``make eco_reset_x``                      1 s          PASS
   ``make eco_trace``                        19 s         TRACE DELTA PASS on both runs
   sign-off, eleven checks                   15 min       10 checks pass, goals fail for want
                                                          of the bench's figures
   sign-off, bench and goals                 1 min 12 s   bench passes, the revision's goals
                                                          on bench figures pass
   ========================================= ============ =========================================

The first sign-off run was ``signoff run signoff/window_fetch_eco.toml
--only frozen,goals,equiv,placement,routing,antenna,slack,electrical,clocks,crossings,structure
-j 4``, the second the same with ``--only bench,goals``.

Some runs were made before the last edits of comments and make stamps were
committed. Every run read files with the same MD5 sums as those that
c54cea1 builds (1b4aa852 for the base's DEF and e48cb7bd for the
revision's).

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

DRC, LVS, IR drop, power, gate-level simulation, the RTL check, mutants,
coverage and the whole sign-off of the revision were not run, nor
``make handoff``. The frozen check was not run without its list of new
flip-flops. The base is not a signed-off database: it was built here from
93f54be, and the clock-tree split and the base's skew change still come.
