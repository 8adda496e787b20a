..
   ==========================================================================
   06_second_review.rst : crossing resets, ECO stage and whole sign-off
   ==========================================================================

=========================================================
Run 06: crossing resets, ECO stage and the whole sign-off
=========================================================

1 Run
=====

``make finish`` from synthesis of commit d0ff260 (3 min 26 s to GDS on eight
threads, ECO stage included), ``make own_checks own_cases handoff``, then
``signoff run signoff/window_fetch.toml -j 8 --record`` on d0ff260 (32 min
45 s) and ``signoff run signoff/window_fetch.toml -j 10`` on 921239a (32 min
15 s), whose layout, RTL and bench are those of d0ff260.

2 Changes since run 05
======================

The RTL changed in three places. Each peer reset is now sampled by two plain
stages of the receiving domain and the crossing pointers have a third stage
(d698cb4), because the reset-domain check found 27 groups of registers whose
asynchronous reset came from the other domain. The order head's lists are
masked in the pixel tag while the order queue is empty (867cba6), which the
four-state check had failed on. Assertions bound every synchronized count by
its depth (9a9c3b1). The constraints give each reset pin an arrival at its
own clock's edge (d0ff260), because check_setup found the new synchronizers'
first stages unconstrained. The flow gained an ECO stage on the routed
database (893867b).

3 Timing closure
================

The first layout of 9a9c3b1 missed setup at sign-off by 0.198 ns on eight
endpoints, all on paths from ``u_advance_l1.u_front.q`` into the read-align
queue of list 1, through an ``sg13g2_a221oi_1`` that drives 72 fF. The flow's
own timing of the same routed wires gave 0.342 ns of slack. The two differ
in the wires alone: the sign-off command times the slow corner with the
extracted capacitance 12% higher (max RC), and the flow's repair after
global routing saw estimated wires.

The ECO stage (``flow/eco.tcl``) extracts the routed wires, scales them as
sign-off does for each corner, repairs setup with a margin of 0.1 ns and
hold with the flow's 0.1 ns, places fill again, and routes only the nets
that changed. The table gives its effect on both layouts.

.. table:: ECO stage

   =========== ============================ ============================ ======================
   Layout      Before, setup and hold (ns)  After, setup and hold (ns)   Sign-off (ns)
   =========== ============================ ============================ ======================
   893867b     -0.171 and 0.064             0.236 and 0.116              0.171 and 0.096
   d0ff260     -0.040 and 0.040             0.143 and 0.102              0.136 and 0.102
   =========== ============================ ============================ ======================

On 893867b the stage resized 4 cells and inserted 1,289 hold buffers; the
hold margin at the fast corner rose from 0.053 ns in run 05 to about 0.1 ns.

4 Results
=========

The run on d0ff260 failed one check besides ``mutants``: ``crossings``, since
its reset entries still named the second stages of the peer-reset
synchronizers, which the raw resets no longer reach. With the first stages
alone (921239a) the check passed, and the whole run on 921239a gave::

    PASS  bench        16 of 16 items passed, 125 s
    PASS  crossings    7 of 7 items passed, 212 s
    PASS  slack        39 of 39 items passed, 341 s
    PASS  clocks       16 of 16 items passed, 657 s
    PASS  ir           2 of 2 items passed, 1339 s
    OPEN  mutants      1 of 2 items passed, 1572 s
    PASS  lvs          12 of 12 items passed, 1920 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN window_fetch (not signed off): 29 passed; open: mutants

.. table:: Sign-off figures of runs 05 and 06

   =================== =============== ===============
   Figure              Run 05          Run 06
   =================== =============== ===============
   setup_slack_ns      0.619           0.136
   hold_slack_ns       0.053           0.102
   placed_cells        55,641          59,042
   cell_area_um2       1,210,200       1,235,900
   utilisation_pct     53.8            54.4
   power_mw            56.5            57.0
   ir_drop_pct         0.089           0.144
   router_violations   0               0
   mutants, all        23 of 30        24 of 30
   =================== =============== ===============

The mutant draw changed with the RTL. The ``window_hits`` run catches two of
its survivors. The six left change no behaviour that the specification
defines, as ``signoff/pending`` gives for each.

The project's own checks on d0ff260 gave the results below.

.. table:: Checks of the project's own on d0ff260

   ===================== ===============================================================
   Check                 Result
   ===================== ===============================================================
   clock_check           core_clk 2.317 ns insertion and 0.507 ns skew at slow, 1.188
                         and 0.286 ns at fast; fabric_clk 1.671 and 0.163 ns at slow,
                         0.817 and 0.081 ns at fast: pass
   scan_shift            12,480 flip-flops in 8 chains pass the pattern: pass
   reset_x               control outputs known through 8 cycles of reset and 64
                         after: pass
   reset_domains         every asynchronous reset from its own domain: pass
   own_cases             a skewed clock, a cut chain and an unreset pix_valid are each
                         refused: pass
   handoff               eleven views written and read back: pass
   trace_compare         32,832 transfers equal to the golden trace of 61dee75, and in
                         order, tag and data to that of 03526b6: pass
   ===================== ===============================================================

The core clock's skew at slow rose from 0.297 ns on 893867b to 0.507 ns on
d0ff260, within the 0.6 ns limit. Its latest sinks are the pixel output's
skid register behind its clock gate.

5 Noticed and left
==================

The bench's twelve entries take about 42 s together in Verilator, over the
40 s that the sign-off command aims at; it prints a note and passes. Run from
a random two-state start (``+verilator+rand+reset+2``), the ``latency`` and
``window_hits`` runs stop on a ring assertion or on ``m_axi_rready`` high in
fabric reset: a synchronized reset that starts at 0 never falls, so the
registers behind it see no reset edge in a two-state simulator. The
four-state check and the sign-off's start are not affected. The hand-off
netlist with supplies has not been through LVS, and the timing models carry a
minimum period that sta does not report.
