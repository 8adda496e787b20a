..
   ==========================================================================
   integration.rst : integration notes for the chip
   ==========================================================================

=====================================================
Reference window fetch unit: integration notes
=====================================================

1 Block
=======

``window_fetch`` is a flat hard block of 2,640 um by 1,760 um in IHP SG13G2,
with nine SRAM macros and its own power grid. Signals are routed on Metal1 to
Metal5, and the grid uses Metal5 and TopMetal1. TopMetal2 is left to the
chip, which routes over the block on it and feeds the block's supplies from
it. The block is delivered in two revisions, described in section 2, and
``make handoff`` writes the views of both for the chip, as listed in
section 9. Each figure below names the layout and the run that gave it.

2 Revisions
===========

2.1 Base and ECO revisions
--------------------------

The base revision is the design of sections 1 to 6 of the specification. The
ECO revision changes one rule of its advance loop (specification, section 7).
While a list's loader lags its demand column by two or more columns and a
read keeps one of its beats waiting, the list's read engine is held for one
cycle in four, so that its banks take loader writes. The change is made as a
metal-only ECO on the base's routed database and its spare cells (section
2.4), which keeps every cell, the outline, the macros, the clock trees, the
power grid and the pins where they are. The differences are given in the
table below.

.. table:: ECO revision against the base

   ============================ ===================================================
   Item                         ECO revision against the base
   ============================ ===================================================
   Base layers                  The same cells in the same places, fill included.
   Outline, macros, power grid  The same, and so are the feed points of section 7.
   Pins and pin order           The same, compared by ``make handoff``.
   Clock trees                  The same buffers, nets and sinks. The six
                                registers of the change are spare flip-flops,
                                which are sinks of the base's tree.
   Logic                        A lag compare, a 2-bit phase counter and a hold
                                register in each advance controller, and one
                                term in each read engine's wait condition, on
                                spare cells.
   Scan chains                  The same chains and links (section 5).
   Pixel port                   The same transfers in the same order, with the
                                same ``pix_data`` and ``pix_tag``. Only the cycle
                                of each transfer may differ.
   Command port                 The same words are taken in the same order.
                                The cycles in which ``cmd_ready`` is high may
                                differ.
   AXI read master              The port's rules hold. The timing and
                                interleaving of requests, and the lines a
                                loader fetches before a window restart, may
                                differ.
   Clock, reset and test ports  No difference.
   ============================ ===================================================

The interface specification gives the ports' behaviour in its section 9.

2.2 Choosing a revision
-----------------------

The chip takes one revision when it is assembled, and nothing on the block's
pins selects between them. Each revision has its own set of views, in
``build/handoff/base/`` and ``build/handoff/eco/`` (section 9). The chip
must take the GDS, both netlists, the abstract, the timing models, the
parasitics and the constraints from one folder together, because the
netlists and the timing differ. Its timing is closed with that folder's
models, and its clock tree is balanced to that revision's mean arrival
(section 3).

The two abstracts have the same size, pins, pin shapes and obstructions, so
a floorplan, a power grid and routing made for one revision serve the other
unchanged. ``make handoff`` lists the signal pins of each revision's routed
DEF with their layers and places (``window_fetch.pins``) and fails unless
the two lists are equal. The comparison's bad input
``tests/cases/pin_moved.edit`` moves ``pix_valid`` one Metal3 track south in
the base's DEF, and ``make handoff_cases`` sees the comparison refuse it.

2.3 Pixel-port pacing
---------------------

``make eco_trace`` runs the workload and the high-motion stretch with the
testbench's trace on both revisions, and ``scripts/trace_delta.py`` compares
the pixel-port traces of the two. Each run is traced within its entry of the
sign-off command's bench, so ``high_motion`` follows ``bi_fallback`` and its
figure is the sign-off command's. Every transfer must be equal in order, tag
and data, and the base's workload trace must equal the golden trace cycle
for cycle. Run 22 (ee5e76c, ``make signoff`` on a fresh clone) passed and
gave the figures below.

.. table:: Pixel-port traces of the ECO revision against the base (make eco_trace, run 22)

   =================================== ======================= =======================
   Figure                              workload                high_motion
   =================================== ======================= =======================
   Transfers equal in order, tag and   32,832 of 32,832        4,428 of 4,428
   data
   Transfers in another cycle          32,808                  4,427
   First transfer in another cycle     the 11th, cycle 761     the 1st, cycle 1,783
                                       instead of 760          instead of 1,744
   Shift of a transfer                 3,835 cycles earlier    578 cycles earlier
                                       to 41 later             to 101 later
   Last transfer                       cycle 128,666 instead   cycle 22,387 instead
                                       of 132,485              of 22,847
   Cycles a macroblock, base           368.0                   420.3
   Cycles a macroblock, ECO revision   357.4                   407.8
   =================================== ======================= =======================

Both revisions meet the specification's 400 cycles a macroblock on the
workload.

2.4 Spare cells and base layers
-------------------------------

The base carries spare cells in islands over the standard-cell area
(specification, section 6.4), and the ECO revision is made on them as a
metal-only change. Both revisions therefore share every base layer: the
wells, diffusions, poly and contacts of the same cells in the same places,
fill included. The chip can hold one set of base masks and choose the
revision by its metal masks.

Each island holds an inverter, NAND2, NOR2, A21OI, A22OI, XNOR2, MUX2 and
BUF2 of drive 1 or 2, one ``sg13g2_sdfrbpq_1`` and its tie cells. Grant
islands in the advance regions hold about twice that. Every gate input is
tied low. A spare flip-flop has D tied low and RESET_B tied high, is
clocked through its group's spare clock gate, which stays shut in
functional mode, and is a link of a scan chain of its clock, so the chains
shift through it and the clock check counts it. Its output feeds only the
next link of its chain. Four islands beside the AXI master and the return
buffer's write side hold spare flip-flops on ``fabric_clk``. Using a spare
flip-flop also moves its gate's enable from the gate's enable flip-flop to
the tie-high cell beside the gate. To use a spare, its input pins are
moved from the tie net to the new logic, and its output pin is joined to
the new net. A flip-flop's RESET_B goes to the reset of the logic that it
joins. Spares have names starting with ``spare_``, and ``window_fetch.spares``
of the hand-off views lists each with its type, island, place and use.

The ECO revision differs from the base only in Metal1 to Metal5 and Via1 to
Via4. The table below counts the routed shapes of the two DEFs of run 12
that differ (``make eco_layers``). The router reroutes the 169 nets that
the change touches and moves some neighbouring wires. TopVia1 and
TopMetal1 are unchanged, TopVia2 and TopMetal2 hold nothing in either, and
the sign-off command's frozen check holds these layers, the cells and the
fill to the base.

.. table:: Routed shapes of the ECO revision against the base (run 12)

   ========== ============ ========= =========
   Layer      Base shapes  Removed   Added
   ========== ============ ========= =========
   Metal1     296,410      592       723
   Via1       211,713      344       439
   Metal2     491,620      1,292     1,930
   Via2       186,144      483       830
   Metal3     218,743      716       1,382
   Via3       40,482       168       454
   Metal4     83,834       264       686
   Via4       20,156       59        227
   Metal5     45,564       52        154
   TopMetal1  73           0         0
   ========== ============ ========= =========

The spares left after the ECO are given by type and region in the table
below, from ``window_fetch.spares`` of run 12. The change took 71 of the
1,119 spare gates and flip-flops.

.. table:: Spares left in the ECO revision (run 12)

   ==================== ==== ===== ==== ===== ===== ===== ==== ==== ====== =====
   Region               INV  NAND2 NOR2 A21OI A22OI XNOR2 MUX2 BUF2 Flop   All
   ==================== ==== ===== ==== ===== ===== ===== ==== ==== ====== =====
   advance_l0, grant    8    7     11   6     5     11    6    6    3      63
   advance_l1, grant    7    7     11   6     5     11    6    6    3      62
   Read engine 0        3    4     3    4     4     4     4    4    4      34
   Read engine 1        3    4     3    4     4     4     4    4    4      34
   Macro pin edges      9    9     9    9     9     9     9    9    9      81
   Grid                 86   86    86   86    86    86    86   86   86     774
   ==================== ==== ===== ==== ===== ===== ===== ==== ==== ====== =====

3 Clocks and insertion delay
============================

Both clocks enter at the southwest corner. Each runs as a buffered trunk from
its pin to the centre of its loads, and is balanced from there over every
register and SRAM clock pin of its domain. The two domains are asynchronous,
so the chip need not balance them against each other. The chip balances its
own tree to the mean arrival in the table below, because the port budgets of
section 8 count from it.

The insertion delays and skews below are measured from the clock pin to every
register and SRAM clock pin, with the routed wires extracted and without the
variation derates that the timing checks add (``make clock_check``). They
are those of the base of run 22 (ee5e76c), whose routed DEF the working
copy's layout repeats byte for byte.

.. table:: Clock insertion delay of the base revision (make clock_check, run 22)

   ============ ======= ======= ========= ======== ============ ==================
   Clock        Corner  Sinks   Insertion Skew     Mean arrival SRAM clock pins
   ============ ======= ======= ========= ======== ============ ==================
   core_clk     slow    12,080  2.455 ns  0.509 ns 2.103 ns     2.012 to 2.163 ns
   core_clk     fast    12,080  1.143 ns  0.217 ns 0.998 ns     0.976 to 1.054 ns
   fabric_clk   slow    554     1.557 ns  0.121 ns 1.487 ns     1.484 to 1.524 ns
   fabric_clk   fast    554     0.743 ns  0.064 ns 0.704 ns     0.718 to 0.743 ns
   ============ ======= ======= ========= ======== ============ ==================

The limits are 2.7 ns of insertion delay and 0.6 ns of skew in each domain at
both corners, SRAM clock pins included. In shift mode both clocks run at
40 ns on the same trees. The ECO revision keeps every clock buffer and hangs
its six flip-flops on existing ``core_clk`` leaves, so its trees can differ
from the base's only at those leaves. ``make eco_clock_check`` in run 22
counts the same 12,080 ``core_clk`` pins and gives the insertion delays and
skews of the table within 0.001 ns, at both corners.

4 Resets
========

Each domain has its own reset, asserted asynchronously and released through
a two-stage synchronizer of its own clock. The other domain samples each
reset pin to clear its side of the crossings, and a domain clears the
pointers that it sends three of its own cycles into its reset, so both
clocks must run through every reset. Both revisions have the same rules,
which the chip must meet. They are given in the table below.

.. table:: Reset rules

   ======================== ==========================================================
   Rule                     Requirement
   ======================== ==========================================================
   ``core_rst_n`` alone     low for at least four ``fabric_clk`` cycles and three
                            ``core_clk`` cycles, with both clocks running
   ``fabric_rst_n`` alone   low for at least four ``core_clk`` cycles and three
                            ``fabric_clk`` cycles, with both clocks running
   Clock periods            each clock's period less than twice the other's
                            (8.695 ns and 7.518 ns in functional mode)
   AXI port                 reset with ``fabric_rst_n``, dropping every read that
                            is outstanding at the reset
   Both resets together     low together for at least four cycles of each clock,
                            with both clocks running; the block then starts as
                            after power-up, whichever falls or rises first
   ======================== ==========================================================

The AXI port must drop its outstanding reads because the block uses one ID
and could not tell the beats of a burst issued before a fabric reset from
those of the bursts that it issues again after it. A core reset alone holds
``cmd_ready`` and ``pix_valid`` low. After every release of ``core_rst_n``,
at power-up and after both resets as well, ``cmd_ready`` rises no later than
the fourth ``core_clk`` edge after ``core_rst_n`` rises. A fabric reset
alone holds ``m_axi_arvalid`` and ``m_axi_rready`` low and loses no output.

The reset and test pins stand together at the southwest corner, beside the
clock pins, on Metal4. Their functions are given in the table below.

.. table:: Reset and test pins

   ================ ========= ==========================================================
   Pin              Direction Function
   ================ ========= ==========================================================
   core_rst_n       input     core domain reset, active low
   fabric_rst_n     input     fabric domain reset, active low
   scan_en          input     scan shift; 0 in functional mode, disables every SRAM
   test_mode        input     1 in shift mode; the resets then come from their pins
   scan_in[7:0]     input     scan chain inputs
   scan_out[7:0]    output    scan chain outputs
   ================ ========= ==========================================================

5 Scan chains
=============

The chip's tester shifts the chains at 25 MHz with ``scan_en`` and
``test_mode`` high and both resets released. Chains 0 to 5 hold ``core_clk``
flip-flops and chains 6 and 7 ``fabric_clk`` flip-flops, so no chain mixes
clocks and none needs a lockup latch. The chains are stitched by location
after placement, and none ends on the first stage of a synchronizer.

Each revision's ``window_fetch.scan`` (section 9) lists every chain from its
``scan_in`` pin to its ``scan_out`` pin, one flip-flop a line in shift order.
The hand-off step follows each chain through the routed database and fails
where one does not end at its own ``scan_out`` pin. The spare flip-flops
are links of the ``core_clk`` chains in both revisions, and the ECO uses
six of them in place, so both revisions have the same chains. The chain
lengths are given in the table below.

.. table:: Scan chains (make check_floorplan, run 22)

   ========== ============ ============ =========================================
   Chain      Clock        Base         ECO revision
   ========== ============ ============ =========================================
   0          core_clk     2,011        2,011
   1 to 5     core_clk     2,012 each   2,012 each
   6          fabric_clk   276          276
   7          fabric_clk   276          276
   ========== ============ ============ =========================================

``make scan_shift`` flushes a pattern through all eight chains of the base's
routed netlist.

6 Pin order
===========

Pins lie on the edges that their interfaces face: commands on the west, the
pixel bus on the east, AXI on the north, and clocks, resets and scan at the
southwest corner. ``flow/pins.tcl`` finds each bus by query and places it in
bit order, spread at a fixed pitch along a stretch of its edge, in the order
of the logic behind it. The pins are fixed, so the order is the same in every
layout built from the script. Pins on the north and south edges are on
Metal4 and those on the east and west edges on Metal3. Each is 0.2 um wide
and 0.72 um deep, centred on a routing track, and the tracks are 0.48 um
apart across Metal4 and 0.42 um apart across Metal3. The design of each edge
is given in the table below, with the order read from west to east on the
north and south edges and from south to north on the east and west edges.

.. table:: Pin design by edge

   ====== ================ ====== ======== ================= =========================================
   Edge   Interface        Layer  Pitch    Stretch           Order
   ====== ================ ====== ======== ================= =========================================
   South  clocks, resets,  Metal4 9.60 um  x 35 to 245 um    core_clk, fabric_clk, core_rst_n,
          scan                                               fabric_rst_n, scan_en, test_mode,
                                                             scan_in[0:7], scan_out[0:7]
   West   commands         Metal3 3.78 um  y 1,095 to        cmd_data[0:63], cmd_valid, cmd_ready
                                           1,350 um
   East   pixel bus        Metal3 3.78 um  y 510 to          pix_data[128:255] (list 1), pix_tag[0:19],
                                           1,565 um          pix_valid, pix_ready, pix_data[0:127]
                                                             (list 0)
   North  AXI read master  Metal4 8.64 um  x 755 to          m_axi_rdata[0:31], m_axi_rid[0:3],
                                           1,885 um          m_axi_rresp[0:1], m_axi_rlast,
                                                             m_axi_rvalid, m_axi_rready,
                                                             m_axi_arvalid, m_axi_arready,
                                                             m_axi_arid[0:3], m_axi_araddr[0:31],
                                                             m_axi_arlen[0:7], m_axi_arsize[0:2],
                                                             m_axi_arburst[0:1], m_axi_arcache[0:3],
                                                             m_axi_arprot[0:2], m_axi_rdata[32:63]
   ====== ================ ====== ======== ================= =========================================

The command pins stand below the queue, facing the intake at the queue's
west end. ``cmd_valid`` and ``cmd_ready`` are at the north end, nearest the
lookahead, which takes the intake's words along the queue's north side.

The pixel output is held in a placement region 200 um wide along the east
edge, from y 490 to 1,570 um, so that its output and skid registers stand
behind their pins. Placed freely, list 0's output registers sat beside its
aligner, far from the pins. The rows of list 1 reach the east strip below
those of list 0, and each list's byte lanes arrive broadly in order from the
south, so each half of ``pix_data`` runs in ascending bit order from the
south, list 1 first. The tag and handshake lie between the two lists, beside
the clock gates of the output and skid registers.

The read data's two halves face the write-data pins of their return SRAMs,
which run from west to east in bit order: ``m_axi_rdata[31:0]`` feeds
``u_return_low`` in the northwest corner and ``m_axi_rdata[63:32]`` feeds
``u_return_high`` in the northeast corner. Each half therefore runs in
ascending order from the west, at the end of the stretch nearest its SRAM,
and its wires through the capture register do not cross. The control of the
read and address channels lies between the halves, over the AXI master.

``make check_floorplan`` holds the placed design to the table above. Every
pin of an edge must lie on its layer within its stretch, each in the designed
order after its neighbour, with all the pins of the edge evenly at the
pitch, and every signal pin must belong to one of the orders. The check's bad
input ``tests/cases/pin_bits_swapped.edit`` swaps ``pix_data[64]`` and
``pix_data[65]`` in the placed DEF, and ``make check_cases`` sees the check
refuse it. The ECO revision has the same pins at the same places
(section 2.2).

The pin order of the routed layout is listed below by edge, with each pin's
centre along its edge. ``make pin_order`` writes these tables from the
routed DEF.

.. Pin order from here on is written by scripts/pin_order.py from the routed DEF.

On the south edge, from west to east, the pins lie as follows.

.. table:: Pins on the south edge

   ============= ========= ====== ======= ====== ========
   Pins          Direction Layer  From um To um  Pitch um
   ============= ========= ====== ======= ====== ========
   core_clk      input     Metal4 40.32   40.32
   fabric_clk    input     Metal4 49.92   49.92
   core_rst_n    input     Metal4 59.52   59.52
   fabric_rst_n  input     Metal4 69.12   69.12
   scan_en       input     Metal4 78.72   78.72
   test_mode     input     Metal4 88.32   88.32
   scan_in[0:7]  input     Metal4 97.92   165.12 9.60
   scan_out[0:7] output    Metal4 174.72  241.92 9.60
   ============= ========= ====== ======= ====== ========

On the west edge, from south to north, the pins lie as follows.

.. table:: Pins on the west edge

   ============== ========= ====== ======= ======= ========
   Pins           Direction Layer  From um To um   Pitch um
   ============== ========= ====== ======= ======= ========
   cmd_data[0:63] input     Metal3 1099.56 1337.70 3.78
   cmd_valid      input     Metal3 1341.48 1341.48
   cmd_ready      output    Metal3 1345.26 1345.26
   ============== ========= ====== ======= ======= ========

On the north edge, from west to east, the pins lie as follows.

.. table:: Pins on the north edge

   ================== ========= ====== ======= ======= ========
   Pins               Direction Layer  From um To um   Pitch um
   ================== ========= ====== ======= ======= ========
   m_axi_rdata[0:31]  input     Metal4 758.40  1026.24 8.64
   m_axi_rid[0:3]     input     Metal4 1034.88 1060.80 8.64
   m_axi_rresp[0:1]   input     Metal4 1069.44 1078.08 8.64
   m_axi_rlast        input     Metal4 1086.72 1086.72
   m_axi_rvalid       input     Metal4 1095.36 1095.36
   m_axi_rready       output    Metal4 1104.00 1104.00
   m_axi_arvalid      output    Metal4 1112.64 1112.64
   m_axi_arready      input     Metal4 1121.28 1121.28
   m_axi_arid[0:3]    output    Metal4 1129.92 1155.84 8.64
   m_axi_araddr[0:31] output    Metal4 1164.48 1432.32 8.64
   m_axi_arlen[0:7]   output    Metal4 1440.96 1501.44 8.64
   m_axi_arsize[0:2]  output    Metal4 1510.08 1527.36 8.64
   m_axi_arburst[0:1] output    Metal4 1536.00 1544.64 8.64
   m_axi_arcache[0:3] output    Metal4 1553.28 1579.20 8.64
   m_axi_arprot[0:2]  output    Metal4 1587.84 1605.12 8.64
   m_axi_rdata[32:63] input     Metal4 1613.76 1881.60 8.64
   ================== ========= ====== ======= ======= ========

On the east edge, from south to north, the pins lie as follows.

.. table:: Pins on the east edge

   ================= ========= ====== ======= ======= ========
   Pins              Direction Layer  From um To um   Pitch um
   ================= ========= ====== ======= ======= ========
   pix_data[128:255] output    Metal3 512.82  992.88  3.78
   pix_tag[0:19]     output    Metal3 996.66  1068.48 3.78
   pix_valid         output    Metal3 1072.26 1072.26
   pix_ready         input     Metal3 1076.04 1076.04
   pix_data[0:127]   output    Metal3 1079.82 1559.88 3.78
   ================= ========= ====== ======= ======= ========

.. End of the pin order.

7 Supplies and feed points
==========================

``VDD`` and ``VSS`` are the block's only supplies, at 1.2 V. Their pins are
the grid's TopMetal1 straps, 2.2 um wide, which run upright across the whole
core, one ``VDD`` and one ``VSS`` strap in every 75.6 um, together with the
upright sides of the core ring. The chip feeds the block from TopMetal2 straps
that cross these pins level, each net's straps 300 um apart. ``VDD`` straps
lie a quarter of that pitch above the lower end of the pins and ``VSS``
straps half a pitch above those, so each net has six strap rows, with 216
feed points on ``VDD`` and 222 on ``VSS``. The ECO revision keeps the grid,
so its pins and feed points are the base's.

The pitch was chosen from the block's own static drop with the feed points at
each crossing, measured on a trial layout of the planned 2,300 um by
1,530 um die, as given in the table below. A denser chip grid barely lowers
the drop, and a sparser one soon raises it, while the chip's own drop adds to
the block's.

.. table:: Worst static drop of the block by strap pitch

   ========== ============ ============
   Pitch      VDD drop     VSS drop
   ========== ============ ============
   150 um     0.16%        0.21%
   300 um     0.18%        0.23%
   500 um     0.25%        0.29%
   750 um     0.46%        0.36%
   1,000 um   0.44%        0.75%
   ========== ============ ============

These drops rest on the typical corner with an estimated activity of
127 mW. Each revision's own drop is read by the sign-off command with the
feed points at 300 um and the power of the workload, as given in the table
below. The specification's limit is 2% per rail.

.. table:: Worst static drop of each revision

   ============ ========================= ========== ==============
   Revision     Layout and run            Power      Worst drop
   ============ ========================= ========== ==============
   Base         d0ff260, run 06           57.0 mW    0.144%
   Base         c14a890, run 14           58.3 mW    0.098%
   ECO          c14a890, run 14           59.6 mW    0.099%
   Base         5b790b8, run 19           49.3 mW    0.073%
   ECO          5b790b8, run 19           50.7 mW    0.075%
   Base         72eba5f, run 21           47.9 mW    0.082%
   ECO          72eba5f, run 21           49.2 mW    0.084%
   Base         ee5e76c, run 22           47.8 mW    0.078%
   ECO          ee5e76c, run 22           49.2 mW    0.080%
   ============ ========================= ========== ==============

``make feed_points`` writes the feed points of the routed layout for the
sign-off configuration.

8 Port budgets
==============

Every port is timed against the mean clock arrival at the block's registers,
so the chip sees each budget in the table below from its own clock at that
arrival. Every input is assumed to be driven
by ``sg13g2_buf_4``, and every output to drive 20 fF.

.. table:: Port budgets

   ============================== ============ ======= =========== =============
   Ports                          Clock        Edge    func        shift
   ============================== ============ ======= =========== =============
   cmd_*                          core_clk     west    3.5 ns      16 ns
   pix_*                          core_clk     east    3.9 ns      16 ns
   m_axi_*                        fabric_clk   north   3.75 ns     16 ns
   scan_in[5:0], scan_out[5:0]    core_clk     corner  3.9 ns      16 ns
   scan_in[7:6], scan_out[7:6]    fabric_clk   corner  3.9 ns      16 ns
   scan_en, test_mode             both         corner  3.9 ns      held at 1
   core_rst_n, fabric_rst_n       none         corner  7.5 ns      7.5 ns
   ============================== ============ ======= =========== =============

The shift budgets are 40% of the 40 ns shift period. The resets carry only a
7.5 ns bound, since they assert asynchronously. A budget applies in both
directions, and the least input and output delay is 0 ns, which the block's
hold repair covers.

9 Hand-off views
================

9.1 Views
---------

``make handoff`` writes each revision's views for the chip into a folder of
its own, ``build/handoff/base/`` from the finished base layout and
``build/handoff/eco/`` from the ECO stage's layout (``make eco_rev``), and
reads each view back before it marks them built. Both folders are written
by the same recipe and hold the files listed in the table below. The ECO
revision's views wait for its layout, so ``make handoff`` fails while that
layout cannot be built. ``make handoff_base`` writes the base's views alone.

.. table:: Hand-off views of each revision

   ============================ ================================================ ==============================================
   File                         Content                                          How made
   ============================ ================================================ ==============================================
   window_fetch.gds             merged layout, SRAM cells included               the flow's GDS merge, copied
   window_fetch.def             routed layout                                    the flow's last step, copied
   window_fetch.v               routed netlist without fill and decap cells      the router, from the routed database
   window_fetch.pwr.v           the same netlist with VDD and VSS connected      the router, for the chip's LVS
   window_fetch.lef             abstract with signal pins, supply pins and       the router, every used layer obstructed
                                obstructions
   window_fetch_slow.lib        timing model at 1.08 V and 125 C, func mode      the router, slow libraries and parasitics only
   window_fetch_fast.lib        timing model at 1.32 V and -40 C, func mode      the router, fast libraries and parasitics only
   window_fetch_shift_slow.lib  timing model at 1.08 V and 125 C, shift mode     the router, slow libraries and parasitics only
   window_fetch_shift_fast.lib  timing model at 1.32 V and -40 C, shift mode     the router, fast libraries and parasitics only
   window_fetch_slow.spef       parasitics, capacitance 1.12 times nominal       the router's extraction with the kit's rules
   window_fetch_fast.spef       parasitics, capacitance 0.88 times nominal       the same extraction
   window_fetch_func.sdc        functional constraints as the block reads them   the router, from constraints/window_fetch.sdc
   window_fetch_shift.sdc       shift constraints as the block reads them        the same, with MODE set to shift
   window_fetch.pins            signal pins by edge, with layer and place        ``scripts/pin_order.py``, from the routed DEF
   window_fetch.scan            scan chains in shift order                       the router, from the routed database
   signoff/                     the revision's sign-off configuration and the    copied from ``signoff/window_fetch.toml`` or
                                files that it includes                           ``signoff/window_fetch_eco.toml``
   ============================ ================================================ ==============================================

The abstract's signal pins are the ports of section 6, and ``VDD`` and
``VSS`` have pins on TopMetal1 only, the straps and ring sides of section 7.
Metal1 to Metal5 and TopMetal1 are obstructed over the whole block, and
TopMetal2 is left open for the chip.

Each timing model is written in a session of its own, with only its corner's
libraries and parasitics loaded, because with both corners loaded the fast
model took the slow corner's minimum period. The models are written from the
block's constraints without driving cells and include the clock tree, so
the chip sees the insertion delays of section 3 at the clock pins. The shift
models are written in the same way from the shift constraints. They have
the same arcs as the functional models, because the timer keeps the checks
of both data inputs of the kit's scan flip-flops whatever ``scan_en``
holds. They differ most at the reset pins, which reach the flip-flops
directly in test mode: the check of ``core_rst_n`` against ``core_clk``
differs by up to 4.5 ns between the base's slow models.

The kit's extraction rules are nominal, so both parasitic files hold one
extraction with the capacitance scaled, as the sign-off command scales its
slow and fast corners. The 64 read-data outputs of port A of the two return
SRAMs are unread and have no wire, so they have no entry.

The sign-off configuration named for a revision is copied with every file
that it includes, at its path below the project's root, and the step fails
if one of them is missing. The ECO revision's configuration is
``signoff/window_fetch_eco.toml``.

9.2 Read-back
-------------

Each view is read back by a tool other than the one that wrote it. The
abstract is read against the netlist without supplies. Both netlists are
linked on the kit's LEF, and the one with supplies must have every power pin
on ``VDD``, every ground pin on ``VSS`` and the same signal connections as
the other. The GDS must have one top cell with the DEF's outline, the
DEF's cells in the same numbers, none of them empty, and a label on every
pin. Each copy of the sign-off configuration must equal its source, which
must read as a configuration. The base's views of commit 8d8d072, laid out
at four threads, gave the results below (``make handoff_base``).

.. table:: Read-back of the base's views (make handoff_base, 8d8d072 at four threads)

   ============================= =======================================================
   Check                         Result
   ============================= =======================================================
   Merged layout                 one top cell, 2,640 by 1,760 um as the DEF's die,
                                 219,821 cells of 63 kinds as in the DEF, 9 SRAMs,
                                 a label on each of the 499 pins
   Abstract against netlist      497 signal pins, equal to the netlist's 497 ports
   Supply pins                   VDD 36 and VSS 37 shapes, on TopMetal1 only
   Netlist with supplies         56,700 instances, 56,709 power pins on VDD and
                                 56,700 ground pins on VSS, signal connections
                                 equal to those of ``window_fetch.v``
   Clock pins of the four models core_clk and fabric_clk
   core_clk to pix_valid         2.84 ns slow, 1.15 ns fast (func)
   fabric_clk to m_axi_arvalid   1.95 ns slow, 0.82 ns fast (func)
   core_clk to scan_out[0]       2.51 ns slow, 1.04 ns fast (shift)
   fabric_clk to scan_out[6]     2.23 ns slow, 0.94 ns fast (shift)
   Ports with timing             146 of 153 inputs and 319 of 344 outputs in each
                                 model, the others held, unread or tied
   Parasitics with netlist       57,394 nets, none annotated in part
   func at slow                  setup slack 0.483 ns, hold slack 0.293 ns
   func at fast                  setup slack 2.790 ns, hold slack 0.110 ns
   shift at slow                 setup slack 1.410 ns, hold slack 0.293 ns
   Scan chains                   eight, each ending at its own scan_out pin
   Sign-off configuration        three files, each equal to its source
   ============================= =======================================================

These slacks come from the views and the router's extraction. The sign-off
command extracts the layout again with another engine. On the layout of
d0ff260 it gave 0.136 ns of setup slack and 0.102 ns of hold slack (run 06),
where that layout's views gave 0.143 ns and 0.102 ns.

The ECO revision's views were written by ``make handoff`` on 52e3ec1 from
the layout of ``make eco_rev``, and every read-back passed: the GDS holds
219,874 cells of 63 kinds as in the DEF, the abstract has 497 signal pins,
and the functional constraints read with the slow parasitics give 0.476 ns of
setup slack and 0.293 ns of hold slack (2.790 ns and 0.110 ns with the fast
ones). The two revisions' pin lists are equal, 497 signal pins.

Release 1.0 hands over the views of run 10b, ``make signoff`` on a fresh
clone of 6f57fcf, which wrote and read back both revisions with the figures
above: the base's functional constraints give 0.483 ns of setup slack and
0.293 ns of hold slack with the slow parasitics, the ECO revision's
0.476 ns and 0.293 ns, and both 2.790 ns and 0.110 ns with the fast ones.

The current commit hands over the views of run 22, ``make signoff`` on a
fresh clone of ee5e76c, which wrote and read back both revisions. The GDS
of each holds 222,175 cells of 63 kinds as in its DEF, 9 of them SRAMs,
the netlist 60,099 instances and 497 ports, and the abstract 497 signal
pins in the same order in both revisions. The base's functional
constraints give 0.092 ns of setup slack and 0.325 ns of hold slack with
the slow parasitics and 2.606 ns and 0.112 ns with the fast ones, and its
shift constraints 0.999 ns of setup slack at slow; the ECO revision's give
0.097, 0.325, 2.608 and 0.112 ns, and 0.984 ns in shift. The base's models
give 2.84 ns (slow) and 1.15 ns (fast) from ``core_clk`` to ``pix_valid``
and 2.07 ns and 0.85 ns from ``fabric_clk`` to ``m_axi_arvalid``.

Each check was seen to fail once on a bad view. Earlier, these were a model
written without constraints, an abstract with a supply pin moved to
TopMetal2, parasitics with a net removed, constraints naming an unknown
port and an unscaled parasitic file. For the checks added with the second
revision, they were a netlist with one supply pin on ``VSS``, a netlist with
one signal connection changed, a DEF with one fill cell removed, a changed
copy of the configuration and a database with ``scan_out[3]`` cut from its
chain, each made by hand, and the moved pin of ``make handoff_cases``.

9.3 LVS of the netlist with supplies
------------------------------------

``window_fetch.pwr.v`` has not been run through LVS. The sign-off command's
LVS check extracts the GDS and compares it with the routed database that
the configuration names, and takes no netlist, so the netlist cannot be
given to it. The netlist is written from that same routed database, and its
read-back holds its supplies and signal connections to those of the
netlist without supplies. The chip's own LVS, which reads it, is the first
to compare it with a layout.
