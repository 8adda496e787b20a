..
   ==========================================================================
   07_eco_room.rst : room for the functional ECO, and the ECO stage
   ==========================================================================

===================================
Run 07: room for the functional ECO
===================================

1 Runs
======

``make eco_room`` runs ``scripts/eco_room.tcl`` in OpenROAD on four
threads. It reads the routed DEF, extracts the wires with the kit's rules
and times functional mode at the slow corner with the capacitance 12%
higher, as the flow's ECO stage and the sign-off command do. It was run on
two routed bases, given in the table below.

.. table:: Bases measured

   ======== ====================================== =================================
   Base     Built by                               Use
   ======== ====================================== =================================
   d0ff260  the flow of run 06, finish stamp       the base signed off in run 06
            991f55f9c7fd563f
   a9da6bb  ``make finish`` from synthesis, eight  the current RTL, before the
            threads                                designed pin order and the
                                                   clock-tree change
   ======== ====================================== =================================

The ECO stage (``make eco_rev``) was then run on both bases with a
placeholder change, and its result judged by the sign-off command's
``frozen``, ``placement``, ``routing`` and ``antenna`` checks (section 7).

2 Grant paths
=============

The grant's endpoints are found by query: the enables (``A_MEN``, ``A_WEN``,
``A_REN``) and addresses of each controller's three banks, the registers of
the oldest pair and of the pair beyond the window, and each bank's pair and
beat counters. The table gives the worst setup slack of each group.

.. table:: Setup slack of the grant paths, slow corner (ns)

   ============== ============ ========= ======== ========
   Controller     Group        Endpoints d0ff260  a9da6bb
   ============== ============ ========= ======== ========
   u_advance_l0   enables      9         2.108    1.939
   u_advance_l0   addresses    27        1.539    1.413
   u_advance_l0   oldest pair  14        1.253    1.615
   u_advance_l0   counters     42        1.347    1.696
   u_advance_l1   enables      9         2.856    2.559
   u_advance_l1   addresses    27        1.117    1.401
   u_advance_l1   oldest pair  14        1.202    1.672
   u_advance_l1   counters     42        1.209    1.627
   ============== ============ ========= ======== ========

No grant endpoint has less than 0.5 ns, the slack that the plan keeps for
the ECO's term. On d0ff260 the worst paths to the oldest pair and the
counters start at the loader's ``front_valid`` and write-buffer counts, and
on a9da6bb at the front partition register and ``oldest_pair``.

3 Sites and density
===================

The grant region is the box of the grant's registers in a controller, grown
by 20 um, and the whole region the box of every cell named after the
controller, grown alike. Sites under fill count as free, since the ECO
takes the fill out where it places a cell. The table gives both.

.. table:: Regions of the advance controllers

   ======== ============== ====== ======= ============ ======== ===========
   Base     Controller     Region Sites   Free sites   Density  Flop gaps
   ======== ============== ====== ======= ============ ======== ===========
   d0ff260  u_advance_l0   grant  16,187  7,828        51.6%    82
   d0ff260  u_advance_l0   whole  56,931  28,209       50.5%    305
   d0ff260  u_advance_l1   grant  24,057  11,031       54.1%    124
   d0ff260  u_advance_l1   whole  55,909  27,520       50.8%    325
   a9da6bb  u_advance_l0   grant  16,075  7,882        51.0%    94
   a9da6bb  u_advance_l0   whole  56,341  28,081       50.2%    340
   a9da6bb  u_advance_l1   grant  16,447  8,044        51.1%    95
   a9da6bb  u_advance_l1   whole  56,497  28,658       49.3%    343
   ======== ============== ====== ======= ============ ======== ===========

A flop gap is a free run of a row that holds one ``sg13g2_sdfrbpq_1``
(16.8 um). Every region is below the plan's 60%.

4 Clock leaves
==============

A leaf is a buffer that drives register clock pins. The new flip-flops need
ungated ``core_clk`` leaves with a free load under the fanout limit of 8,
and not the SRAMs' own clock branches. Every leaf that reaches into either
grant region has 8 loads. The table gives the nearest leaves with a free
load, by distance from the grant region to the leaf's nearest pin.

.. table:: Free clock sinks near the grant regions

   ======== ============== ============ =================================================
   Base     Controller     Within 50 um Nearest leaves with a free load
   ======== ============== ============ =================================================
   d0ff260  u_advance_l0   1            ``clkbuf_leaf_242`` 1 at 0 um, ``clkbuf_leaf_208``
                                        2 at 53.7 um
   d0ff260  u_advance_l1   3            ``clkbuf_leaf_208`` 2 at 0 um, ``clkbuf_leaf_241``
                                        1 at 39.5 um
   a9da6bb  u_advance_l0   0            ``clkbuf_leaf_60`` 3 at 341.0 um
   a9da6bb  u_advance_l1   0            ``clkbuf_leaf_61`` 3 at 246.5 um
   ======== ============== ============ =================================================

The tree is built with clusters of up to 8 sinks (``CTS_ARGS`` in
``flow/config.mk``), the fanout limit itself, so nearly every leaf is full.

5 Reset, scan enable and scan chains
====================================

On both bases each grant region holds reset nets of the controllers' own
reset source and ``scan_en`` nets with two to five free loads. The chains
hold 12,480 flip-flops on d0ff260 (six of 1,989 or 1,990 on ``core_clk``,
two of 271 on ``fabric_clk``) and 12,463 on a9da6bb (six of 1,987, and 270
and 271). The table gives the segment of a ``core_clk`` chain that gains
least wire when a flip-flop at the grant region's centre is stitched into
it.

.. table:: Nearest scan segments

   ======== ============== ===== ================ ===========
   Base     Controller     Chain Position         Added wire
   ======== ============== ===== ================ ===========
   d0ff260  u_advance_l0   2     1,873 of 1,990   0 um
   d0ff260  u_advance_l1   0     395 of 1,989     0 um
   a9da6bb  u_advance_l0   2     1,962 of 1,987   0 um
   a9da6bb  u_advance_l1   2     1,863 of 1,987   0 um
   ======== ============== ===== ================ ===========

6 Where the room falls short
============================

Slack, sites, reset, scan enable and scan chains have room at both
controllers. The clock leaves do not. The ECO adds two flip-flops at each
controller, four in all, and they may only join existing leaves. On d0ff260
the leaves within about 54 um of either grant region have exactly four free
loads, and list 0 has one within 50 um. On a9da6bb no leaf within 246 um of
either region has a free load, so the stage places the flip-flops by the
nearest leaf with room, about 430 um from the centre of their grant region
(section 7).

The base is to gain the room in its clock-tree scripts, which are changing
for the skew margin at the same time, so the change is proposed here and
not made. After the tree is built, the leaf nearest each controller's grant
registers is split: a second buffer of the same cell, driven from the same
parent net and placed beside the first, takes half of its sinks. Both
leaves then have four free loads and the base gains two cells. The moved
sinks should keep their latency within a few picoseconds, which the clock
check must confirm. Where the parent net is
full, the next leaf whose parent has room is taken. Clusters of at most 7
sinks over the whole tree would also serve, with about 220 more leaf
buffers by the count of sinks, and the skew to be measured again. ``make eco_room`` on the final
base must then show two free loads within 50 um of each grant region.

7 ECO stage with a placeholder change
=====================================

``flow/eco_functional.tcl`` opens the base's ``6_final.odb`` as a flow
variant of its own, applies a gate-level change written as kit cells and
connections, places each new cell in the free sites nearest to the cells
it connects to, clocks each new flip-flop from the nearest ungated leaf
with a free load, gives it the controller's reset and a ``scan_en`` net
with a free load, stitches it into the nearest chain segment, routes the
touched nets and writes the database that the base's own finish turns into
DEF, netlist and GDS. It was run with a placeholder change on list 0 (a
2-bit counter of two flip-flops and six gates, ORed into a bank enable),
which is not part of the repository. The table gives the figures.

.. table:: ECO stage, placeholder change

   =========================== ================ ============
   Figure                      d0ff260          a9da6bb
   =========================== ================ ============
   Setup, hold before (ns)     0.143, 0.102     0.508, 0.134
   Setup, hold after (ns)      0.142, 0.105     0.504, 0.134
   Cells added                 10               9
   Cells resized, moved        2, 0             2, 0
   Fill taken out, put in      23, 19           24, 19
   Router violations           43, then 0       64, then 0
   New flops from grant centre 103 and 162 um   427 um, both
   Chains changed              1 and 2, +1 each 3, +2
   Time to GDS, four threads   1 min 17 s       56 s
   =========================== ================ ============

The timing is the stage's own, on extracted wires scaled as at sign-off.
The sign-off command's ``frozen`` check, with the base's DEF as the start
and clock tree, placement, pins, pin order and outline kept, counted the
same cells as the stage on both bases: ``cells_added=10 cells_removed=0
cells_resized=2 cells_moved=0 nets_rerouted=53`` on d0ff260 and
``cells_added=9 cells_removed=0 cells_resized=2 cells_moved=0
nets_rerouted=54`` on a9da6bb. It passed with the two new flip-flops under
``except``, as sinks added to the clock tree, and without them it failed
on exactly those two. ``placement``, ``routing`` (0 opens, 0 shorts, 0
violations) and ``antenna`` passed on both. ``scripts/clock_check.tcl`` at
the slow corner gave 11,933 ``core_clk`` pins on the a9da6bb revision
against 11,931 on its base, with an insertion delay of 2.285 ns and a skew
of 0.360 ns on both.

The detailed placer refused every site that wires cross on this routed
layout, whose signals also use Metal1. With all other cells locked it
failed on seven of the twelve new and resized cells, and with the fill
movable it moved a new flip-flop 917 um. The stage therefore puts each new
or resized cell into free sites itself, without a gap of one site,
``check_placement`` judges the result, and the router moves the wires that
cross the new cells.

The router's hold repair padded 273 endpoints that already met the hold
margin, with 214 buffers and 37 resized cells on d0ff260. The stage
therefore puts a delay cell by hand ahead of each endpoint under the hold
margin, and repairs setup only below its margin. ``repair_design`` resized
two buffers and added one or two on reset nets. On a9da6bb a change that
added nothing drew the same repair, so it comes from the base and not from
the change.

``make eco_cases`` gives the stage a change that resizes a clock leaf's
buffer, which it refused as it must (``FAULT: ... moved or changed``).

8 Not run
=========

The ECO's own logic, its equivalence with the patched RTL, timing of the
revision by the sign-off command, scan shift and the four-state reset check
of the revision were not run. The stage's hold delays and setup repair were
not exercised, since the placeholder left no endpoint under either margin.
The room of a9da6bb and the ECO run on it rest on a base built by this
record's own ``make finish`` of the current RTL, not on a signed-off base.
