..
   ==========================================================================
   integration.rst : integration notes for the chip
   ==========================================================================

=====================================================
Reference window fetch unit: integration notes
=====================================================

1 Block
=======

``window_fetch`` is a flat hard block of 2,300 um by 1,530 um in IHP SG13G2,
with nine SRAM macros and its own power grid. Signals are routed on Metal1 to
Metal5, and the grid uses Metal5 and TopMetal1. TopMetal2 is left to the
chip, which routes over the block on it and feeds the block's supplies from
it. The block's views are the routed DEF and GDS, the netlist, and the
constraints in ``constraints/`` by mode. The figures below are those of the
routed layout with extracted parasitics.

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
variation derates that the timing checks add.

.. table:: Clock insertion delay

   ============ ======= ======= ========= ======== ============ ==================
   Clock        Corner  Sinks   Insertion Skew     Mean arrival SRAM clock pins
   ============ ======= ======= ========= ======== ============ ==================
   core_clk     slow    12,853  2.204 ns  0.261 ns 2.075 ns     1.982 to 2.065 ns
   core_clk     fast    12,853  1.099 ns  0.176 ns 0.992 ns     0.959 to 1.010 ns
   fabric_clk   slow    540     1.407 ns  0.075 ns 1.377 ns     1.346 to 1.350 ns
   fabric_clk   fast    540     0.679 ns  0.051 ns 0.654 ns     0.643 to 0.645 ns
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
                              released through a two-stage synchronizer on core_clk
   fabric_rst_n     input     fabric domain reset, the same on fabric_clk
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
   0, 3       core_clk     2,140 each
   1, 2, 4, 5 core_clk     2,141 each
   6, 7       fabric_clk   269 each
   ========== ============ ===============

``make scan_shift`` flushes a pattern through all eight chains of the routed
netlist.

4 Pin order
===========

Pins lie on the edges that their interfaces face: commands on the west, the
pixel bus on the east, AXI on the north, and clocks, resets and scan at the
southwest corner. The pin order of the routed layout is listed below by edge,
with each pin's centre along its edge. Where two pins share a place, they lie
on two layers.

.. Pin order from here on is written by scripts/pin_order.py from the routed DEF.

On the south edge, from west to east, the pins lie as follows.

.. table:: Pins on the south edge

   ============= ========= ====== ======= ======
   Pins          Direction Layer  From um To um
   ============= ========= ====== ======= ======
   core_clk      input     Metal4 40.32   40.32
   fabric_clk    input     Metal4 49.92   49.92
   core_rst_n    input     Metal4 59.52   59.52
   fabric_rst_n  input     Metal4 69.12   69.12
   scan_en       input     Metal4 78.72   78.72
   test_mode     input     Metal4 88.32   88.32
   scan_in[0:7]  input     Metal4 97.92   165.12
   scan_out[0:7] output    Metal4 174.72  241.92
   ============= ========= ====== ======= ======

On the west edge, from south to north, the pins lie as follows.

.. table:: Pins on the west edge

   ============ ========= ====== ======= =======
   Pins         Direction Layer  From um To um
   ============ ========= ====== ======= =======
   cmd_ready    output    Metal5 1082.34 1082.34
   cmd_valid    input     Metal3 1082.34 1082.34
   cmd_data[8]  input     Metal5 1083.18 1083.18
   cmd_data[9]  input     Metal3 1083.18 1083.18
   cmd_data[6]  input     Metal5 1084.02 1084.02
   cmd_data[7]  input     Metal3 1084.02 1084.02
   cmd_data[62] input     Metal5 1084.86 1084.86
   cmd_data[63] input     Metal3 1084.86 1084.86
   cmd_data[60] input     Metal5 1085.70 1085.70
   cmd_data[61] input     Metal3 1085.70 1085.70
   cmd_data[59] input     Metal5 1086.54 1086.54
   cmd_data[5]  input     Metal3 1086.54 1086.54
   cmd_data[57] input     Metal5 1087.38 1087.38
   cmd_data[58] input     Metal3 1087.38 1087.38
   cmd_data[55] input     Metal5 1088.22 1088.22
   cmd_data[56] input     Metal3 1088.22 1088.22
   cmd_data[53] input     Metal5 1089.06 1089.06
   cmd_data[54] input     Metal3 1089.06 1089.06
   cmd_data[51] input     Metal5 1089.90 1089.90
   cmd_data[52] input     Metal3 1089.90 1089.90
   cmd_data[4]  input     Metal5 1090.74 1090.74
   cmd_data[50] input     Metal3 1090.74 1090.74
   cmd_data[48] input     Metal5 1091.58 1091.58
   cmd_data[49] input     Metal3 1091.58 1091.58
   cmd_data[46] input     Metal5 1092.42 1092.42
   cmd_data[47] input     Metal3 1092.42 1092.42
   cmd_data[44] input     Metal5 1093.26 1093.26
   cmd_data[45] input     Metal3 1093.26 1093.26
   cmd_data[42] input     Metal5 1094.10 1094.10
   cmd_data[43] input     Metal3 1094.10 1094.10
   cmd_data[40] input     Metal5 1094.94 1094.94
   cmd_data[41] input     Metal3 1094.94 1094.94
   cmd_data[39] input     Metal5 1095.78 1095.78
   cmd_data[3]  input     Metal3 1095.78 1095.78
   cmd_data[37] input     Metal5 1096.62 1096.62
   cmd_data[38] input     Metal3 1096.62 1096.62
   cmd_data[35] input     Metal5 1097.46 1097.46
   cmd_data[36] input     Metal3 1097.46 1097.46
   cmd_data[33] input     Metal5 1098.30 1098.30
   cmd_data[34] input     Metal3 1098.30 1098.30
   cmd_data[31] input     Metal5 1099.14 1099.14
   cmd_data[32] input     Metal3 1099.14 1099.14
   cmd_data[2]  input     Metal5 1099.98 1099.98
   cmd_data[30] input     Metal3 1099.98 1099.98
   cmd_data[28] input     Metal5 1100.82 1100.82
   cmd_data[29] input     Metal3 1100.82 1100.82
   cmd_data[26] input     Metal5 1101.66 1101.66
   cmd_data[27] input     Metal3 1101.66 1101.66
   cmd_data[24] input     Metal5 1102.50 1102.50
   cmd_data[25] input     Metal3 1102.50 1102.50
   cmd_data[22] input     Metal5 1103.34 1103.34
   cmd_data[23] input     Metal3 1103.34 1103.34
   cmd_data[20] input     Metal5 1104.18 1104.18
   cmd_data[21] input     Metal3 1104.18 1104.18
   cmd_data[19] input     Metal5 1105.02 1105.02
   cmd_data[1]  input     Metal3 1105.02 1105.02
   cmd_data[17] input     Metal5 1105.86 1105.86
   cmd_data[18] input     Metal3 1105.86 1105.86
   cmd_data[15] input     Metal5 1106.70 1106.70
   cmd_data[16] input     Metal3 1106.70 1106.70
   cmd_data[13] input     Metal5 1107.54 1107.54
   cmd_data[14] input     Metal3 1107.54 1107.54
   cmd_data[11] input     Metal5 1108.38 1108.38
   cmd_data[12] input     Metal3 1108.38 1108.38
   cmd_data[0]  input     Metal5 1109.22 1109.22
   cmd_data[10] input     Metal3 1109.22 1109.22
   ============ ========= ====== ======= =======

On the north edge, from west to east, the pins lie as follows.

.. table:: Pins on the north edge

   ================== ========= ====== ======= =======
   Pins               Direction Layer  From um To um
   ================== ========= ====== ======= =======
   m_axi_rdata[0]     input     Metal2 780.96  780.96
   m_axi_rdata[6]     input     Metal4 780.96  780.96
   m_axi_rdata[1]     input     Metal2 781.92  781.92
   m_axi_rdata[2]     input     Metal4 781.92  781.92
   m_axi_rdata[3]     input     Metal2 782.88  782.88
   m_axi_rdata[4:5]   input     Metal4 782.88  783.84
   m_axi_rdata[7:8]   input     Metal2 783.84  784.80
   m_axi_rdata[9]     input     Metal4 784.80  784.80
   m_axi_araddr[20]   output    Metal4 785.76  785.76
   m_axi_rdata[10]    input     Metal2 785.76  785.76
   m_axi_araddr[16]   output    Metal2 786.72  786.72
   m_axi_araddr[26]   output    Metal4 786.72  786.72
   m_axi_araddr[17]   output    Metal2 787.68  787.68
   m_axi_araddr[24]   output    Metal4 787.68  787.68
   m_axi_araddr[12]   output    Metal4 788.64  788.64
   m_axi_araddr[15]   output    Metal2 788.64  788.64
   m_axi_araddr[22]   output    Metal4 789.60  789.60
   m_axi_araddr[23]   output    Metal2 789.60  789.60
   m_axi_araddr[14]   output    Metal4 790.56  790.56
   m_axi_araddr[25]   output    Metal2 790.56  790.56
   m_axi_araddr[27]   output    Metal2 791.52  791.52
   m_axi_araddr[28]   output    Metal4 791.52  791.52
   m_axi_rdata[11]    input     Metal2 792.48  792.48
   m_axi_rdata[12]    input     Metal4 792.48  792.48
   m_axi_rdata[13]    input     Metal2 793.44  793.44
   m_axi_rdata[14]    input     Metal4 793.44  793.44
   m_axi_araddr[19]   output    Metal4 794.40  794.40
   m_axi_rdata[15]    input     Metal2 794.40  794.40
   m_axi_araddr[8]    output    Metal4 795.36  795.36
   m_axi_araddr[9]    output    Metal2 795.36  795.36
   m_axi_araddr[11]   output    Metal4 796.32  796.32
   m_axi_araddr[6]    output    Metal2 796.32  796.32
   m_axi_araddr[7]    output    Metal4 797.28  797.28
   m_axi_rdata[16]    input     Metal2 797.28  797.28
   m_axi_araddr[30]   output    Metal2 798.24  798.24
   m_axi_rdata[17]    input     Metal4 798.24  798.24
   m_axi_araddr[21]   output    Metal2 799.20  799.20
   m_axi_araddr[29]   output    Metal4 799.20  799.20
   m_axi_araddr[10]   output    Metal2 800.16  800.16
   m_axi_araddr[18]   output    Metal4 800.16  800.16
   m_axi_araddr[31]   output    Metal4 801.12  801.12
   m_axi_rdata[18:19] input     Metal2 801.12  802.08
   m_axi_rdata[20]    input     Metal4 802.08  802.08
   m_axi_araddr[13]   output    Metal4 803.04  803.04
   m_axi_rdata[21:22] input     Metal2 803.04  804.00
   m_axi_rdata[23]    input     Metal4 804.00  804.00
   m_axi_rdata[24]    input     Metal2 804.96  804.96
   m_axi_rdata[25]    input     Metal4 804.96  804.96
   m_axi_rdata[26]    input     Metal2 805.92  805.92
   m_axi_rdata[27]    input     Metal4 805.92  805.92
   m_axi_araddr[3]    output    Metal4 806.88  806.88
   m_axi_rdata[28]    input     Metal2 806.88  806.88
   m_axi_araddr[4]    output    Metal4 807.84  807.84
   m_axi_rdata[29:30] input     Metal2 807.84  808.80
   m_axi_rdata[31]    input     Metal4 808.80  808.80
   m_axi_arlen[1]     output    Metal2 809.76  809.76
   m_axi_arvalid      output    Metal4 809.76  809.76
   m_axi_arready      input     Metal2 810.72  810.72
   m_axi_rlast        input     Metal4 810.72  810.72
   m_axi_rid[2]       input     Metal2 811.68  811.68
   m_axi_rid[3]       input     Metal4 811.68  811.68
   m_axi_rid[0]       input     Metal2 812.64  812.64
   m_axi_rid[1]       input     Metal4 812.64  812.64
   m_axi_araddr[5]    output    Metal2 845.28  845.28
   m_axi_arlen[0]     output    Metal2 895.20  895.20
   m_axi_rready       output    Metal2 1086.24 1086.24
   m_axi_rresp[0]     input     Metal2 1089.12 1089.12
   m_axi_rresp[1]     input     Metal4 1089.12 1089.12
   m_axi_rvalid       input     Metal2 1095.84 1095.84
   m_axi_arcache[0]   output    Metal2 1458.72 1458.72
   m_axi_arid[0]      output    Metal2 1463.52 1463.52
   m_axi_arid[3]      output    Metal2 1468.32 1468.32
   m_axi_arburst[1]   output    Metal2 1472.16 1472.16
   m_axi_arid[1]      output    Metal2 1476.00 1476.00
   m_axi_arlen[4]     output    Metal2 1478.88 1478.88
   m_axi_arlen[6]     output    Metal2 1484.64 1484.64
   m_axi_arsize[1]    output    Metal2 1487.52 1487.52
   m_axi_araddr[1]    output    Metal2 1490.40 1490.40
   m_axi_arcache[1]   output    Metal2 1493.28 1493.28
   m_axi_araddr[0]    output    Metal2 1495.20 1495.20
   m_axi_arburst[0]   output    Metal2 1497.12 1497.12
   m_axi_arcache[3]   output    Metal2 1498.08 1498.08
   m_axi_araddr[2]    output    Metal2 1499.04 1499.04
   m_axi_arprot[1]    output    Metal4 1499.04 1499.04
   m_axi_arid[2]      output    Metal2 1500.00 1500.00
   m_axi_arlen[7]     output    Metal4 1500.00 1500.00
   m_axi_arcache[2]   output    Metal2 1500.96 1500.96
   m_axi_arsize[0]    output    Metal4 1500.96 1500.96
   m_axi_arlen[2]     output    Metal4 1501.92 1501.92
   m_axi_arlen[5]     output    Metal2 1501.92 1501.92
   m_axi_arlen[3]     output    Metal4 1502.88 1502.88
   m_axi_arsize[2]    output    Metal2 1502.88 1502.88
   m_axi_arprot[0]    output    Metal4 1503.84 1503.84
   m_axi_arprot[2]    output    Metal2 1503.84 1503.84
   m_axi_rdata[32]    input     Metal2 1504.80 1504.80
   m_axi_rdata[33]    input     Metal4 1504.80 1504.80
   m_axi_rdata[34]    input     Metal2 1505.76 1505.76
   m_axi_rdata[35]    input     Metal4 1505.76 1505.76
   m_axi_rdata[36]    input     Metal2 1506.72 1506.72
   m_axi_rdata[37]    input     Metal4 1506.72 1506.72
   m_axi_rdata[38]    input     Metal2 1507.68 1507.68
   m_axi_rdata[39]    input     Metal4 1507.68 1507.68
   m_axi_rdata[40]    input     Metal2 1508.64 1508.64
   m_axi_rdata[41]    input     Metal4 1508.64 1508.64
   m_axi_rdata[42]    input     Metal2 1509.60 1509.60
   m_axi_rdata[43]    input     Metal4 1509.60 1509.60
   m_axi_rdata[44]    input     Metal2 1510.56 1510.56
   m_axi_rdata[45]    input     Metal4 1510.56 1510.56
   m_axi_rdata[46]    input     Metal2 1511.52 1511.52
   m_axi_rdata[47]    input     Metal4 1511.52 1511.52
   m_axi_rdata[48]    input     Metal2 1512.48 1512.48
   m_axi_rdata[49]    input     Metal4 1512.48 1512.48
   m_axi_rdata[50]    input     Metal2 1513.44 1513.44
   m_axi_rdata[51]    input     Metal4 1513.44 1513.44
   m_axi_rdata[52]    input     Metal2 1514.40 1514.40
   m_axi_rdata[53]    input     Metal4 1514.40 1514.40
   m_axi_rdata[54]    input     Metal2 1515.36 1515.36
   m_axi_rdata[55]    input     Metal4 1515.36 1515.36
   m_axi_rdata[56]    input     Metal2 1516.32 1516.32
   m_axi_rdata[57]    input     Metal4 1516.32 1516.32
   m_axi_rdata[59]    input     Metal2 1517.28 1517.28
   m_axi_rdata[60]    input     Metal4 1517.28 1517.28
   m_axi_rdata[58]    input     Metal2 1518.24 1518.24
   m_axi_rdata[61]    input     Metal4 1518.24 1518.24
   m_axi_rdata[62]    input     Metal2 1519.20 1519.20
   m_axi_rdata[63]    input     Metal4 1519.20 1519.20
   ================== ========= ====== ======= =======

On the east edge, from south to north, the pins lie as follows.

.. table:: Pins on the east edge

   ================= ========= ====== ======= =======
   Pins              Direction Layer  From um To um
   ================= ========= ====== ======= =======
   pix_data[0]       output    Metal3 60.06   60.06
   pix_data[10]      output    Metal5 60.06   60.06
   pix_data[15]      output    Metal5 60.90   60.90
   pix_data[9]       output    Metal3 60.90   60.90
   pix_data[2]       output    Metal5 61.74   61.74
   pix_data[81]      output    Metal3 61.74   61.74
   pix_data[13]      output    Metal3 62.58   62.58
   pix_data[14]      output    Metal5 62.58   62.58
   pix_data[18]      output    Metal5 63.42   63.42
   pix_data[48]      output    Metal3 63.42   63.42
   pix_data[11]      output    Metal3 64.26   64.26
   pix_data[64]      output    Metal5 64.26   64.26
   pix_data[26]      output    Metal5 65.10   65.10
   pix_data[3]       output    Metal3 65.10   65.10
   pix_data[49]      output    Metal3 65.94   65.94
   pix_data[57]      output    Metal5 65.94   65.94
   pix_data[31]      output    Metal3 66.78   66.78
   pix_data[80]      output    Metal5 66.78   66.78
   pix_data[54]      output    Metal3 67.62   67.62
   pix_data[63]      output    Metal5 67.62   67.62
   pix_data[46:45]   output    Metal3 73.50   75.18
   pix_data[20]      output    Metal5 82.74   82.74
   pix_data[42]      output    Metal3 82.74   82.74
   pix_data[103]     output    Metal5 83.58   83.58
   pix_data[89]      output    Metal3 83.58   83.58
   pix_data[50]      output    Metal3 84.42   84.42
   pix_data[83]      output    Metal3 91.14   91.14
   pix_data[98]      output    Metal3 96.18   96.18
   pix_data[86]      output    Metal3 97.86   97.86
   pix_data[65]      output    Metal3 98.70   98.70
   pix_data[115]     output    Metal3 105.42  105.42
   pix_data[67]      output    Metal3 108.78  108.78
   pix_data[16]      output    Metal3 109.62  109.62
   pix_data[85]      output    Metal3 115.50  115.50
   pix_data[87]      output    Metal3 121.38  121.38
   pix_data[75]      output    Metal3 128.94  128.94
   pix_data[55]      output    Metal3 137.34  137.34
   pix_data[69]      output    Metal3 145.74  145.74
   pix_data[79]      output    Metal3 153.30  153.30
   pix_data[32]      output    Metal3 158.34  158.34
   pix_data[71]      output    Metal3 160.86  160.86
   pix_data[56]      output    Metal3 170.94  170.94
   pix_data[53]      output    Metal3 180.18  180.18
   pix_data[91]      output    Metal3 190.26  190.26
   pix_data[82]      output    Metal3 196.14  196.14
   pix_data[35]      output    Metal3 196.98  196.98
   pix_data[95]      output    Metal3 211.26  211.26
   pix_data[88]      output    Metal3 226.38  226.38
   pix_data[122]     output    Metal3 235.62  235.62
   pix_data[39]      output    Metal3 236.46  236.46
   pix_data[22]      output    Metal5 237.30  237.30
   pix_data[23:24]   output    Metal3 237.30  238.14
   pix_data[34]      output    Metal5 238.14  238.14
   pix_data[19]      output    Metal3 238.98  238.98
   pix_data[29]      output    Metal3 242.34  242.34
   pix_data[72]      output    Metal3 245.70  245.70
   pix_data[44]      output    Metal3 259.98  259.98
   pix_data[52]      output    Metal3 270.06  270.06
   pix_data[41]      output    Metal3 278.46  278.46
   pix_data[62]      output    Metal3 288.54  288.54
   pix_data[70]      output    Metal3 296.94  296.94
   pix_data[68]      output    Metal3 306.18  306.18
   pix_data[126]     output    Metal3 314.58  314.58
   pix_data[66]      output    Metal3 321.30  321.30
   pix_data[25]      output    Metal3 329.70  329.70
   pix_data[7]       output    Metal3 335.58  335.58
   pix_data[28]      output    Metal3 338.10  338.10
   pix_data[94]      output    Metal3 345.66  345.66
   pix_data[90]      output    Metal3 353.22  353.22
   pix_data[37]      output    Metal3 359.94  359.94
   pix_data[27]      output    Metal3 364.98  364.98
   pix_data[58]      output    Metal3 367.50  367.50
   pix_data[8]       output    Metal3 375.06  375.06
   pix_data[5]       output    Metal3 375.90  375.90
   pix_data[78]      output    Metal3 381.78  381.78
   pix_data[92]      output    Metal3 389.34  389.34
   pix_data[60:61]   output    Metal3 393.54  400.26
   pix_data[59]      output    Metal3 406.14  406.14
   pix_data[47]      output    Metal3 415.38  415.38
   pix_data[74]      output    Metal3 420.42  420.42
   pix_data[76]      output    Metal3 427.98  427.98
   pix_data[43]      output    Metal3 436.38  436.38
   pix_data[112]     output    Metal3 441.42  441.42
   pix_data[93]      output    Metal3 451.50  451.50
   pix_data[121]     output    Metal3 457.38  457.38
   pix_data[101]     output    Metal3 464.10  464.10
   pix_data[97]      output    Metal3 471.66  471.66
   pix_data[99]      output    Metal3 478.38  478.38
   pix_data[36]      output    Metal3 482.58  482.58
   pix_data[127]     output    Metal3 487.62  487.62
   pix_data[107]     output    Metal3 495.18  495.18
   pix_data[40]      output    Metal3 501.06  501.06
   pix_data[106]     output    Metal3 509.46  509.46
   pix_data[100]     output    Metal3 514.50  514.50
   pix_data[84]      output    Metal3 523.74  523.74
   pix_data[119]     output    Metal3 532.14  532.14
   pix_data[105]     output    Metal3 538.02  538.02
   pix_data[120]     output    Metal3 544.74  544.74
   pix_data[124]     output    Metal3 548.10  548.10
   pix_data[117:116] output    Metal3 557.34  561.54
   pix_data[111]     output    Metal3 570.78  570.78
   pix_data[109]     output    Metal3 579.18  579.18
   pix_data[96]      output    Metal3 585.90  585.90
   pix_data[104]     output    Metal3 594.30  594.30
   pix_data[114:113] output    Metal3 606.90  616.14
   pix_data[108]     output    Metal3 625.38  625.38
   pix_data[118]     output    Metal3 635.46  635.46
   pix_data[125]     output    Metal3 649.74  649.74
   pix_data[110]     output    Metal3 660.66  660.66
   pix_data[123]     output    Metal3 681.66  681.66
   pix_data[102]     output    Metal3 699.30  699.30
   pix_data[51]      output    Metal3 712.74  712.74
   pix_data[77]      output    Metal3 739.62  739.62
   pix_data[73]      output    Metal3 747.18  747.18
   pix_data[33]      output    Metal3 756.42  756.42
   pix_data[4]       output    Metal3 763.98  763.98
   pix_data[6]       output    Metal3 770.70  770.70
   pix_data[17]      output    Metal3 773.22  773.22
   pix_data[12]      output    Metal3 780.78  780.78
   pix_data[1]       output    Metal3 785.82  785.82
   pix_data[38]      output    Metal3 794.22  794.22
   pix_data[21]      output    Metal3 795.06  795.06
   pix_data[213:214] output    Metal3 802.62  803.46
   pix_data[30]      output    Metal3 811.02  811.02
   pix_data[217:216] output    Metal3 811.86  818.58
   pix_data[225:224] output    Metal3 819.42  826.14
   pix_data[228]     output    Metal3 831.18  831.18
   pix_data[218]     output    Metal3 837.06  837.06
   pix_data[211:210] output    Metal3 844.62  852.18
   pix_data[220]     output    Metal3 858.06  858.06
   pix_data[230:229] output    Metal3 867.30  875.70
   pix_data[212]     output    Metal3 883.26  883.26
   pix_data[226]     output    Metal3 891.66  891.66
   pix_data[208]     output    Metal3 898.38  898.38
   pix_data[245:244] output    Metal3 905.10  913.50
   pix_data[222]     output    Metal3 920.22  920.22
   pix_data[219]     output    Metal3 926.10  926.10
   pix_data[215]     output    Metal3 932.82  932.82
   pix_data[202]     output    Metal3 939.54  939.54
   pix_data[223]     output    Metal3 942.90  942.90
   pix_data[206]     output    Metal3 950.46  950.46
   pix_data[221]     output    Metal3 957.18  957.18
   pix_data[231]     output    Metal3 962.22  962.22
   pix_data[234]     output    Metal3 966.42  966.42
   pix_data[193]     output    Metal3 973.98  973.98
   pix_data[184]     output    Metal3 974.82  974.82
   pix_data[205]     output    Metal3 982.38  982.38
   pix_data[232]     output    Metal3 989.94  989.94
   pix_data[246]     output    Metal3 998.34  998.34
   pix_data[200]     output    Metal3 1005.06 1005.06
   pix_data[233]     output    Metal3 1006.74 1006.74
   pix_data[235]     output    Metal3 1015.98 1015.98
   pix_data[251]     output    Metal3 1016.82 1016.82
   pix_data[194]     output    Metal3 1025.22 1025.22
   pix_data[187]     output    Metal3 1032.78 1032.78
   pix_data[238]     output    Metal3 1039.50 1039.50
   pix_data[203]     output    Metal3 1047.06 1047.06
   pix_data[196]     output    Metal3 1053.78 1053.78
   pix_data[190]     output    Metal3 1058.82 1058.82
   pix_data[253]     output    Metal3 1063.02 1063.02
   pix_data[204]     output    Metal3 1068.90 1068.90
   pix_data[209]     output    Metal3 1073.94 1073.94
   pix_data[189]     output    Metal3 1076.46 1076.46
   pix_data[192]     output    Metal3 1084.02 1084.02
   pix_data[240:242] output    Metal3 1088.22 1097.46
   pix_data[173]     output    Metal3 1099.14 1099.14
   pix_data[169]     output    Metal3 1106.70 1106.70
   pix_data[136]     output    Metal3 1114.26 1114.26
   pix_data[255]     output    Metal3 1115.10 1115.10
   pix_data[201]     output    Metal3 1120.98 1120.98
   pix_data[128]     output    Metal3 1126.86 1126.86
   pix_data[248]     output    Metal3 1128.54 1128.54
   pix_data[199:198] output    Metal3 1134.42 1136.94
   pix_data[252]     output    Metal3 1138.62 1138.62
   pix_data[156]     output    Metal3 1143.66 1143.66
   pix_data[239]     output    Metal3 1145.34 1145.34
   pix_data[145]     output    Metal3 1149.54 1149.54
   pix_data[207]     output    Metal3 1152.90 1152.90
   pix_data[150]     output    Metal3 1159.62 1159.62
   pix_data[131]     output    Metal3 1161.30 1161.30
   pix_data[177]     output    Metal5 1161.30 1161.30
   pix_data[186]     output    Metal3 1169.70 1169.70
   pix_data[148]     output    Metal3 1173.06 1173.06
   pix_data[227]     output    Metal3 1176.42 1176.42
   pix_data[133]     output    Metal3 1181.46 1181.46
   pix_data[254]     output    Metal3 1183.98 1183.98
   pix_data[135]     output    Metal3 1186.50 1186.50
   pix_data[185]     output    Metal3 1193.22 1193.22
   pix_data[129]     output    Metal3 1194.06 1194.06
   pix_data[195]     output    Metal3 1200.78 1200.78
   pix_data[191]     output    Metal3 1201.62 1201.62
   pix_data[138]     output    Metal3 1208.34 1208.34
   pix_data[168]     output    Metal3 1209.18 1209.18
   pix_data[188]     output    Metal3 1214.22 1214.22
   pix_data[237]     output    Metal3 1217.58 1217.58
   pix_data[139]     output    Metal3 1221.78 1221.78
   pix_data[197]     output    Metal3 1224.30 1224.30
   pix_data[164]     output    Metal3 1229.34 1229.34
   pix_data[247]     output    Metal3 1231.02 1231.02
   pix_data[161]     output    Metal3 1233.54 1233.54
   pix_data[179]     output    Metal3 1239.42 1239.42
   pix_data[132]     output    Metal3 1242.78 1242.78
   pix_data[249]     output    Metal3 1247.82 1247.82
   pix_data[166]     output    Metal3 1251.18 1251.18
   pix_data[170]     output    Metal3 1255.38 1255.38
   pix_data[147]     output    Metal3 1259.58 1259.58
   pix_data[236]     output    Metal3 1263.78 1263.78
   pix_data[141]     output    Metal3 1268.82 1268.82
   pix_data[250]     output    Metal3 1270.50 1270.50
   pix_data[182]     output    Metal3 1277.22 1277.22
   pix_data[180]     output    Metal3 1279.74 1279.74
   pix_data[158]     output    Metal3 1280.58 1280.58
   pix_data[140]     output    Metal5 1288.98 1288.98
   pix_data[181]     output    Metal3 1288.98 1288.98
   pix_tag[17]       output    Metal3 1291.50 1291.50
   pix_tag[8]        output    Metal3 1294.02 1294.02
   pix_data[178]     output    Metal3 1295.70 1295.70
   pix_tag[11]       output    Metal5 1296.54 1296.54
   pix_tag[5]        output    Metal3 1296.54 1296.54
   pix_data[134]     output    Metal3 1299.06 1299.06
   pix_ready         input     Metal5 1299.06 1299.06
   pix_tag[0]        output    Metal3 1299.90 1299.90
   pix_tag[9]        output    Metal5 1299.90 1299.90
   pix_tag[12]       output    Metal3 1300.74 1300.74
   pix_valid         output    Metal5 1300.74 1300.74
   pix_tag[10]       output    Metal5 1301.58 1301.58
   pix_tag[14]       output    Metal3 1301.58 1301.58
   pix_data[183]     output    Metal3 1304.10 1304.10
   pix_data[143]     output    Metal5 1304.94 1304.94
   pix_data[174]     output    Metal3 1304.94 1304.94
   pix_data[172]     output    Metal3 1305.78 1305.78
   pix_tag[16]       output    Metal5 1305.78 1305.78
   pix_tag[1]        output    Metal5 1306.62 1306.62
   pix_tag[6]        output    Metal3 1306.62 1306.62
   pix_data[151]     output    Metal3 1307.46 1307.46
   pix_data[171]     output    Metal5 1307.46 1307.46
   pix_data[175]     output    Metal5 1308.30 1308.30
   pix_tag[4]        output    Metal3 1308.30 1308.30
   pix_tag[15]       output    Metal3 1309.14 1309.14
   pix_tag[18]       output    Metal5 1309.14 1309.14
   pix_data[160]     output    Metal3 1309.98 1309.98
   pix_data[176]     output    Metal5 1309.98 1309.98
   pix_data[137]     output    Metal3 1310.82 1310.82
   pix_data[167]     output    Metal5 1310.82 1310.82
   pix_data[159]     output    Metal5 1311.66 1311.66
   pix_data[163]     output    Metal3 1311.66 1311.66
   pix_data[149]     output    Metal5 1312.50 1312.50
   pix_data[155]     output    Metal3 1312.50 1312.50
   pix_data[130]     output    Metal5 1313.34 1313.34
   pix_tag[19]       output    Metal3 1313.34 1313.34
   pix_data[162]     output    Metal5 1314.18 1314.18
   pix_tag[3]        output    Metal3 1314.18 1314.18
   pix_data[243]     output    Metal3 1315.02 1315.02
   pix_tag[2]        output    Metal5 1315.02 1315.02
   pix_data[157]     output    Metal3 1315.86 1315.86
   pix_tag[13]       output    Metal5 1315.86 1315.86
   pix_data[144]     output    Metal5 1316.70 1316.70
   pix_data[153:154] output    Metal3 1316.70 1317.54
   pix_data[165]     output    Metal5 1317.54 1317.54
   pix_data[146]     output    Metal3 1318.38 1318.38
   pix_tag[7]        output    Metal5 1318.38 1318.38
   pix_data[142]     output    Metal5 1319.22 1319.22
   pix_data[152]     output    Metal3 1319.22 1319.22
   ================= ========= ====== ======= =======

.. End of the pin order.

5 Supplies and feed points
==========================

``VDD`` and ``VSS`` are the block's only supplies, at 1.2 V. Their pins are
the grid's TopMetal1 straps, 2.2 um wide, which run upright across the whole
core, one ``VDD`` and one ``VSS`` strap in every 75.6 um, together with the
upright sides of the core ring. The chip feeds the block from TopMetal2 straps
that cross these pins level, each net's straps 300 um apart. ``VDD`` straps
lie a quarter of that pitch above the lower end of the pins and ``VSS``
straps half a pitch above those, so each net has five strap rows and 160 feed
points.

The pitch was chosen from the block's own static drop with the feed points at
each crossing, as given in the table below. A denser chip grid barely lowers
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
127 mW. On the workload's activity of 64.7 mW, the sign-off command reads a
worst drop of 0.11% on each rail with the feed points at 300 um. The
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
