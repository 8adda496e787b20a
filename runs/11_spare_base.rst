..
   ==========================================================================
   11_spare_base.rst : the base with spare cells, closed again
   ==========================================================================

=================================================
Run 11: the base with spare cells, closed again
=================================================

1 Change
========

The base was built again from the RTL and scripts of release 1.0 with the
spare islands of the specification's section 6.4 (``flow/spares.tcl``,
5627552). The islands are placed after the first global placement and
before scan stitching, and fixed. The first build put the read-engine
islands at the wait gate of the first placement, and repair later rebuilt
list 1's wait gate 143 um away from them (spare-cell review case P3). The wait gate is
now fixed beside its islands and kept from repair. ``make finish`` took the
layout to GDS in about seven minutes on eight threads, and the whole
sign-off ran in the working copy with ``-j 6``.

The spare inventory below is from ``make check_floorplan`` on the placed
DEF, and it is the same in the routed DEF.

.. table:: Spare cells of the base (run 11)

   ============= ======== ========== ============ ============ ========
   Type          Grant    Read       Macro pin    Grid         All
                 islands  engines    edges
   ============= ======== ========== ============ ============ ========
   Islands       12       8          9            86           115
   INV           24       8          9            86           127
   NAND2         24       8          9            86           127
   NOR2          36       8          9            86           139
   A21OI         12       8          9            86           115
   A22OI         12       8          9            86           115
   XNOR2         36       8          9            86           139
   MUX2          24       8          9            86           127
   BUF2          12       8          9            86           115
   Flip-flop     12       8          9            86           115
   Tie cells     72       32         36           344          484
   ============= ======== ========== ============ ============ ========

Each advance region holds 18 XNOR2, 12 MUX2, 12 NAND2, 18 NOR2, 12 INV, 6
A22OI and 6 flip-flops, at least twice the ECO's gates of each type. Of the
113 grid points, 27 fall on a macro or keep-out with no room within 60 um.
The picture ``runs/spares.png`` (``make spare_picture``) shows the grant
islands in yellow, the read-engine islands in orange and the others in red.

2 Results
=========

The pins, pin order, outline, macro placement and clock structure are those
of release 1.0. ``make handoff`` lists the base's 497 signal pins with
their layers and places, and the list equals release 1.0's (run 10) line for
line. The RTL is that of release 1.0, and ``make trace_compare`` finds the
32,832 workload transfers equal to those of 03526b6, cycle for cycle.

The table compares the whole sign-off of run 11 with that of run 10, the
base of release 1.0.

.. table:: The base before and after the spares

   ======================================== ================ ================
   Figure                                   Run 10           Run 11
   ======================================== ================ ================
   Cells synthesized                        40,792           40,792
   Cells placed and routed                  56,691           58,435
   Spare cells                              none             1,603
   Utilization, global placement            52.3%            52.8% (52.3%
                                                             without spares)
   Utilization, routed                      54.0%            54.5% (54.1%
                                                             without spares)
   Setup slack, worst (func, slow)          0.471 ns         0.342 ns
   Setup slack, shift (slow)                1.372 ns         1.260 ns
   Hold slack, worst (func, fast)           0.099 ns         0.086 ns
   Power, workload                          56.8 mW          58.3 mW
   Clock power                              9.19 mW          10.14 mW
   Static IR drop, worst rail               0.092%           0.098%
   Clock skew (sign-off)                    0.327 ns         0.359 ns
   core_clk insertion and skew, slow        2.166, 0.306 ns  2.215, 0.342 ns
   (``make clock_check``)
   fabric_clk insertion and skew, slow      1.488, 0.107 ns  1.479, 0.096 ns
   Wire length                              5.044 m          5.090 m
   DRC, LVS, antenna, router faults         none             none
   Scan flip-flops shifted                  12,463           12,578
   ======================================== ================ ================

The spare flip-flops are sinks of ungated ``core_clk`` leaves, which
explains most of the added clock power (115 flip-flops clocked every cycle)
and the 0.036 ns of added skew at the slow corner. Timed in sta on the
sign-off's slow parasitics, the paths from the advance controllers' grant
registers have 1.09 ns (list 0) and 1.20 ns (list 1) of setup slack,
against 1.42 and 1.06 ns in run 10, so the worst path lies elsewhere in
both runs.

The last line of the whole sign-off was::

   SIGNOFF FAIL window_fetch (not signed off): 28 passed; failed: record;
   open: mutants; not applicable: frozen, rebuilt, levels, faults

The record check failed on ``power_mw`` alone (58.321 against the 56.757 of
release 1.0, beyond the 2% band), which the spares explain, and the figure
was recorded again. The mutant check is open as in release 1.0, with the
same five survivors.

3 Checks of the project's own
=============================

``make own_checks`` passed on the routed base: the clock check at both
corners, the scan shift through all eight chains (12,578 flip-flops, chains
of 2,006, 2,006, 2,006, 2,006, 2,006, 2,007, 270 and 271), and the
four-state reset check. ``make equivalence`` proved the placed netlist with
its spares equal to the RTL (EQUIVALENT, registers free), so the unused
spares needed no setting there. ``make check_floorplan`` passes with
placed utilization 52.8%, and ``make check_cases`` sees it refuse a grant
island whose XNOR2 cells are drawn as XOR2 cells and a core cut down to
61.2% utilization.
