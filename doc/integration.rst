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
it. ``make handoff`` writes the block's views for the chip, listed in section
7. The figures below are those of the routed layout of commit d0ff260 with
extracted parasitics.

2 Clocks and insertion delay
============================

Both clocks enter at the southwest corner. Each runs as a buffered trunk from
its pin to the centre of its loads, and is balanced from there over every
register and SRAM clock pin of its domain. The two domains are asynchronous,
so the chip need not balance them against each other. The chip balances its
own tree to the mean arrival in the table below, because the port budgets of
section 6 count from it.

The insertion delays and skews below are measured from the clock pin to every
register and SRAM clock pin, with the routed wires extracted and without the
variation derates that the timing checks add, on the layout of commit
d0ff260 (``make clock_check``).

.. table:: Clock insertion delay

   ============ ======= ======= ========= ======== ============ ==================
   Clock        Corner  Sinks   Insertion Skew     Mean arrival SRAM clock pins
   ============ ======= ======= ========= ======== ============ ==================
   core_clk     slow    11,947  2.317 ns  0.507 ns 1.964 ns     1.810 to 2.131 ns
   core_clk     fast    11,947  1.188 ns  0.286 ns 0.974 ns     0.904 to 1.093 ns
   fabric_clk   slow    544     1.671 ns  0.163 ns 1.616 ns     1.508 to 1.594 ns
   fabric_clk   fast    544     0.817 ns  0.081 ns 0.785 ns     0.736 to 0.807 ns
   ============ ======= ======= ========= ======== ============ ==================

The limits are 2.7 ns of insertion delay and 0.6 ns of skew in each domain at
both corners, SRAM clock pins included. ``make clock_check`` measures them on
the routed layout. In shift mode both clocks run at 40 ns on the same trees.

3 Reset and scan pins
=====================

All the pins of this section stand together at the southwest corner, beside
the clock pins, on Metal4. Their functions are given in the table below.

.. table:: Reset and scan pins

   ================ ========= ==========================================================
   Pin              Direction Function
   ================ ========= ==========================================================
   core_rst_n       input     core domain reset, low, asserted asynchronously and
                              released through a two-stage synchronizer on core_clk;
                              alone, at least four fabric_clk cycles long
   fabric_rst_n     input     fabric domain reset, the same on fabric_clk; alone, at
                              least four core_clk cycles long, and it must also reset
                              the AXI port the block reads from
   scan_en          input     scan shift; 0 in functional mode, disables every SRAM
   test_mode        input     1 in shift mode; the resets then come from their pins
   scan_in[7:0]     input     scan chain inputs
   scan_out[7:0]    output    scan chain outputs
   ================ ========= ==========================================================

The scan chains are stitched by location after placement, one clock each, and
none ends on the first stage of a synchronizer. The chip's tester shifts them
at 25 MHz with ``scan_en`` and ``test_mode`` high and both resets released.
Their lengths are given in the table below.

.. table:: Scan chains

   ========== ============ ===============
   Chain      Clock        Flip-flops
   ========== ============ ===============
   0, 2, 4    core_clk     1,986 each
   1, 3, 5    core_clk     1,987 each
   6, 7       fabric_clk   269 each
   ========== ============ ===============

``make scan_shift`` flushes a pattern through all eight chains of the routed
netlist.

4 Pin order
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
refuse it.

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

5 Supplies and feed points
==========================

``VDD`` and ``VSS`` are the block's only supplies, at 1.2 V. Their pins are
the grid's TopMetal1 straps, 2.2 um wide, which run upright across the whole
core, one ``VDD`` and one ``VSS`` strap in every 75.6 um, together with the
upright sides of the core ring. The chip feeds the block from TopMetal2 straps
that cross these pins level, each net's straps 300 um apart. ``VDD`` straps
lie a quarter of that pitch above the lower end of the pins and ``VSS``
straps half a pitch above those, so each net has six strap rows, with 216
feed points on ``VDD`` and 222 on ``VSS``.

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
127 mW. On the final layout and the workload's activity of 56.5 mW, the sign-off
command reads a worst drop of 0.089% (1.07 mV) with the feed points at 300 um
(run 05). The
specification's limit is 2% per rail. ``make feed_points`` writes the feed
points of the routed layout for the sign-off configuration.

6 Port budgets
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

7 Hand-off views
================

``make handoff`` writes the block's views for the chip into ``build/handoff/``
from the finished layout and reads each one back before it marks them built.
They are listed in the table below.

.. table:: Hand-off views

   ====================== ================================================ ==============================================
   File                   Content                                          How made
   ====================== ================================================ ==============================================
   window_fetch.gds       merged layout, SRAM cells included               the flow's GDS merge, copied
   window_fetch.def       routed layout                                    the flow's last step, copied
   window_fetch.v         routed netlist without fill and decap cells      the router, from the routed database
   window_fetch.pwr.v     the same netlist with VDD and VSS connected      the router, for the chip's LVS
   window_fetch.lef       abstract with signal pins, supply pins and       the router, every used layer obstructed
                          obstructions
   window_fetch_slow.lib  timing model at 1.08 V and 125 C, func mode      the router, slow libraries and parasitics only
   window_fetch_fast.lib  timing model at 1.32 V and -40 C, func mode      the router, fast libraries and parasitics only
   window_fetch_slow.spef parasitics, capacitance 1.12 times nominal       the router's extraction with the kit's rules
   window_fetch_fast.spef parasitics, capacitance 0.88 times nominal       the same extraction
   window_fetch_func.sdc  functional constraints as the block reads them   the router, from constraints/window_fetch.sdc
   window_fetch_shift.sdc shift constraints as the block reads them        the same, with MODE set to shift
   ====================== ================================================ ==============================================

The abstract's signal pins are the ports of section 4, and ``VDD`` and
``VSS`` have pins on TopMetal1 only, the straps and ring sides of section 5.
Metal1 to Metal5 and TopMetal1 are obstructed over the whole block, and
TopMetal2 is left open for the chip.

Each timing model is written in a session of its own, with only its corner's
libraries and parasitics loaded, because with both corners loaded the fast
model took the slow corner's minimum period. The models are written from the
functional constraints without driving cells and include the clock tree, so
the chip sees the insertion delays of section 2 at the clock pins. Shift
mode has no model. The kit's extraction rules are nominal, so both parasitic
files hold one extraction with the capacitance scaled, as the sign-off
command scales its slow and fast corners. The 64 read-data outputs of port A
of the two return SRAMs are unread and have no wire, so they have no entry.

The read-back on the layout of commit d0ff260 gave the results below. Each
check was also seen to fail on a bad view: a model written without
constraints, an abstract with a supply pin moved to TopMetal2, parasitics
with a net removed, constraints naming an unknown port, and an unscaled
parasitic file.

.. table:: Read-back of the views

   ============================= =======================================================
   Check                         Result
   ============================= =======================================================
   Abstract against netlist      497 signal pins, equal to the netlist's 497 ports
   Supply pins                   VDD 36 and VSS 37 shapes, on TopMetal1 only
   Clock pins of both models     core_clk and fabric_clk
   core_clk to pix_valid         2.85 ns slow, 1.16 ns fast
   fabric_clk to m_axi_arvalid   2.11 ns slow, 0.89 ns fast
   Ports with timing             146 of 153 inputs and 319 of 344 outputs, the others
                                 held, unread or tied
   Parasitics with netlist       59,738 nets, none annotated in part
   func at slow                  setup slack 0.143 ns, hold slack 0.292 ns
   func at fast                  setup slack 2.655 ns, hold slack 0.102 ns
   shift at slow                 setup slack 0.384 ns, hold slack 0.292 ns
   ============================= =======================================================

These slacks come from the views and the router's extraction. The sign-off
command extracts the layout again with another engine and gave 0.136 ns of
setup slack and 0.102 ns of hold slack on the same layout. LVS with
``window_fetch.pwr.v`` has not been run.
