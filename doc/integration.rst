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
   m_axi_rdata[2:3]   input     Metal4 781.92  782.88
   m_axi_rdata[5:4]   input     Metal2 782.88  783.84
   m_axi_rdata[7]     input     Metal4 783.84  783.84
   m_axi_rdata[8]     input     Metal2 784.80  784.80
   m_axi_rdata[9]     input     Metal4 784.80  784.80
   m_axi_rdata[10]    input     Metal2 785.76  785.76
   m_axi_rdata[11]    input     Metal4 785.76  785.76
   m_axi_rdata[12]    input     Metal2 786.72  786.72
   m_axi_rdata[13]    input     Metal4 786.72  786.72
   m_axi_rdata[14]    input     Metal2 787.68  787.68
   m_axi_rdata[15]    input     Metal4 787.68  787.68
   m_axi_rdata[16]    input     Metal2 788.64  788.64
   m_axi_rdata[17]    input     Metal4 788.64  788.64
   m_axi_rdata[18]    input     Metal2 789.60  789.60
   m_axi_rdata[19]    input     Metal4 789.60  789.60
   m_axi_rdata[20]    input     Metal2 790.56  790.56
   m_axi_rdata[21]    input     Metal4 790.56  790.56
   m_axi_rdata[22]    input     Metal2 791.52  791.52
   m_axi_rdata[23]    input     Metal4 791.52  791.52
   m_axi_rdata[24]    input     Metal2 792.48  792.48
   m_axi_rdata[25]    input     Metal4 792.48  792.48
   m_axi_rdata[26]    input     Metal2 793.44  793.44
   m_axi_rdata[27]    input     Metal4 793.44  793.44
   m_axi_rdata[28]    input     Metal2 794.40  794.40
   m_axi_rdata[29]    input     Metal4 794.40  794.40
   m_axi_rdata[30]    input     Metal2 795.36  795.36
   m_axi_rdata[31]    input     Metal4 795.36  795.36
   m_axi_rid[3]       input     Metal2 796.32  796.32
   m_axi_rlast        input     Metal4 796.32  796.32
   m_axi_rid[1]       input     Metal2 797.28  797.28
   m_axi_rid[2]       input     Metal4 797.28  797.28
   m_axi_rid[0]       input     Metal2 798.24  798.24
   m_axi_araddr[30]   output    Metal2 1198.56 1198.56
   m_axi_arlen[0]     output    Metal2 1286.88 1286.88
   m_axi_arsize[0]    output    Metal2 1453.92 1453.92
   m_axi_arburst[1]   output    Metal2 1476.00 1476.00
   m_axi_araddr[2]    output    Metal4 1476.96 1476.96
   m_axi_arsize[2]    output    Metal2 1476.96 1476.96
   m_axi_arburst[0]   output    Metal2 1477.92 1477.92
   m_axi_arid[3]      output    Metal4 1477.92 1477.92
   m_axi_araddr[1]    output    Metal4 1478.88 1478.88
   m_axi_arcache[1]   output    Metal2 1478.88 1478.88
   m_axi_arid[0]      output    Metal4 1479.84 1479.84
   m_axi_arlen[2]     output    Metal2 1479.84 1479.84
   m_axi_arlen[4]     output    Metal4 1480.80 1480.80
   m_axi_arlen[5]     output    Metal2 1480.80 1480.80
   m_axi_arprot[0]    output    Metal2 1481.76 1481.76
   m_axi_arprot[1]    output    Metal4 1481.76 1481.76
   m_axi_araddr[17]   output    Metal2 1482.72 1482.72
   m_axi_araddr[18]   output    Metal4 1482.72 1482.72
   m_axi_araddr[0]    output    Metal4 1483.68 1483.68
   m_axi_arid[2]      output    Metal2 1483.68 1483.68
   m_axi_araddr[14]   output    Metal4 1484.64 1484.64
   m_axi_arlen[3]     output    Metal2 1484.64 1484.64
   m_axi_arcache[0]   output    Metal2 1485.60 1485.60
   m_axi_arsize[1]    output    Metal4 1485.60 1485.60
   m_axi_araddr[26]   output    Metal4 1486.56 1486.56
   m_axi_araddr[28]   output    Metal2 1486.56 1486.56
   m_axi_araddr[13]   output    Metal2 1487.52 1487.52
   m_axi_araddr[21]   output    Metal4 1487.52 1487.52
   m_axi_araddr[16]   output    Metal4 1488.48 1488.48
   m_axi_arcache[2]   output    Metal2 1488.48 1488.48
   m_axi_araddr[19]   output    Metal4 1489.44 1489.44
   m_axi_araddr[31]   output    Metal2 1489.44 1489.44
   m_axi_araddr[9]    output    Metal4 1490.40 1490.40
   m_axi_arid[1]      output    Metal2 1490.40 1490.40
   m_axi_araddr[6]    output    Metal2 1491.36 1491.36
   m_axi_arcache[3]   output    Metal4 1491.36 1491.36
   m_axi_araddr[12]   output    Metal4 1492.32 1492.32
   m_axi_arlen[6]     output    Metal2 1492.32 1492.32
   m_axi_araddr[11]   output    Metal2 1493.28 1493.28
   m_axi_araddr[25]   output    Metal4 1493.28 1493.28
   m_axi_araddr[22]   output    Metal2 1494.24 1494.24
   m_axi_araddr[24]   output    Metal4 1494.24 1494.24
   m_axi_araddr[10]   output    Metal2 1495.20 1495.20
   m_axi_araddr[23]   output    Metal4 1495.20 1495.20
   m_axi_araddr[5]    output    Metal4 1496.16 1496.16
   m_axi_araddr[7]    output    Metal2 1496.16 1496.16
   m_axi_araddr[20]   output    Metal2 1497.12 1497.12
   m_axi_araddr[8]    output    Metal4 1497.12 1497.12
   m_axi_araddr[27]   output    Metal4 1498.08 1498.08
   m_axi_araddr[29]   output    Metal2 1498.08 1498.08
   m_axi_araddr[15]   output    Metal2 1499.04 1499.04
   m_axi_araddr[4]    output    Metal4 1499.04 1499.04
   m_axi_arlen[1]     output    Metal2 1500.00 1500.00
   m_axi_arprot[2]    output    Metal4 1500.00 1500.00
   m_axi_arlen[7]     output    Metal2 1500.96 1500.96
   m_axi_arready      input     Metal4 1500.96 1500.96
   m_axi_arvalid      output    Metal2 1501.92 1501.92
   m_axi_rdata[33]    input     Metal4 1501.92 1501.92
   m_axi_rdata[32]    input     Metal2 1502.88 1502.88
   m_axi_rdata[34]    input     Metal4 1502.88 1502.88
   m_axi_rdata[35]    input     Metal2 1503.84 1503.84
   m_axi_rdata[36]    input     Metal4 1503.84 1503.84
   m_axi_araddr[3]    output    Metal2 1504.80 1504.80
   m_axi_rdata[37]    input     Metal4 1504.80 1504.80
   m_axi_rdata[38]    input     Metal2 1505.76 1505.76
   m_axi_rdata[39]    input     Metal4 1505.76 1505.76
   m_axi_rdata[40]    input     Metal2 1506.72 1506.72
   m_axi_rdata[41]    input     Metal4 1506.72 1506.72
   m_axi_rdata[42]    input     Metal2 1507.68 1507.68
   m_axi_rdata[43]    input     Metal4 1507.68 1507.68
   m_axi_rdata[44]    input     Metal2 1508.64 1508.64
   m_axi_rdata[45:46] input     Metal4 1508.64 1509.60
   m_axi_rready       output    Metal2 1509.60 1509.60
   m_axi_rdata[47]    input     Metal2 1510.56 1510.56
   m_axi_rresp[0:1]   input     Metal4 1510.56 1511.52
   m_axi_rvalid       input     Metal2 1511.52 1511.52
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
   pix_data[154]     output    Metal3 60.06   60.06
   pix_data[23]      output    Metal5 60.06   60.06
   pix_data[106]     output    Metal3 60.90   60.90
   pix_data[111]     output    Metal5 60.90   60.90
   pix_data[200]     output    Metal3 61.74   61.74
   pix_data[205]     output    Metal5 61.74   61.74
   pix_data[222]     output    Metal3 62.58   62.58
   pix_data[223]     output    Metal5 62.58   62.58
   pix_data[252]     output    Metal3 63.42   63.42
   pix_data[26]      output    Metal5 63.42   63.42
   pix_data[30]      output    Metal3 64.26   64.26
   pix_data[51]      output    Metal5 64.26   64.26
   pix_data[83]      output    Metal3 65.10   65.10
   pix_data[93]      output    Metal5 65.10   65.10
   pix_data[95]      output    Metal3 65.94   65.94
   pix_data[96]      output    Metal5 65.94   65.94
   pix_data[197]     output    Metal5 66.78   66.78
   pix_data[97]      output    Metal3 66.78   66.78
   pix_data[12]      output    Metal5 67.62   67.62
   pix_data[199]     output    Metal3 67.62   67.62
   pix_data[102]     output    Metal5 68.46   68.46
   pix_data[153]     output    Metal3 68.46   68.46
   pix_data[128]     output    Metal5 69.30   69.30
   pix_data[230]     output    Metal3 69.30   69.30
   pix_data[196]     output    Metal3 70.14   70.14
   pix_data[218]     output    Metal5 70.14   70.14
   pix_data[210]     output    Metal5 70.98   70.98
   pix_data[233]     output    Metal3 70.98   70.98
   pix_data[238]     output    Metal5 71.82   71.82
   pix_data[239]     output    Metal3 71.82   71.82
   pix_data[16]      output    Metal5 72.66   72.66
   pix_data[215]     output    Metal3 72.66   72.66
   pix_data[150]     output    Metal3 73.50   73.50
   pix_data[94]      output    Metal5 73.50   73.50
   pix_data[204]     output    Metal3 74.34   74.34
   pix_data[33]      output    Metal5 74.34   74.34
   pix_data[202]     output    Metal3 75.18   75.18
   pix_data[207]     output    Metal5 75.18   75.18
   pix_data[152]     output    Metal5 76.02   76.02
   pix_data[15]      output    Metal3 76.02   76.02
   pix_data[100]     output    Metal5 76.86   76.86
   pix_data[109]     output    Metal3 76.86   76.86
   pix_data[1]       output    Metal5 77.70   77.70
   pix_data[206]     output    Metal3 77.70   77.70
   pix_data[108]     output    Metal3 78.54   78.54
   pix_data[228]     output    Metal5 78.54   78.54
   pix_data[192]     output    Metal5 79.38   79.38
   pix_data[236]     output    Metal3 79.38   79.38
   pix_data[114]     output    Metal3 80.22   80.22
   pix_data[221]     output    Metal5 80.22   80.22
   pix_data[193]     output    Metal3 81.06   81.06
   pix_data[209]     output    Metal5 81.06   81.06
   pix_data[227]     output    Metal5 81.90   81.90
   pix_data[253]     output    Metal3 81.90   81.90
   pix_data[187]     output    Metal5 82.74   82.74
   pix_data[8]       output    Metal3 82.74   82.74
   pix_data[104]     output    Metal5 83.58   83.58
   pix_data[99]      output    Metal3 83.58   83.58
   pix_data[226]     output    Metal5 84.42   84.42
   pix_data[89]      output    Metal3 84.42   84.42
   pix_data[255]     output    Metal5 85.26   85.26
   pix_data[82]      output    Metal3 85.26   85.26
   pix_data[171]     output    Metal5 86.10   86.10
   pix_data[88]      output    Metal3 86.10   86.10
   pix_data[147]     output    Metal5 86.94   86.94
   pix_data[35]      output    Metal3 86.94   86.94
   pix_data[219]     output    Metal3 87.78   87.78
   pix_data[6]       output    Metal5 87.78   87.78
   pix_data[180]     output    Metal5 88.62   88.62
   pix_data[213]     output    Metal3 88.62   88.62
   pix_data[176]     output    Metal5 89.46   89.46
   pix_data[25]      output    Metal3 89.46   89.46
   pix_data[173]     output    Metal5 90.30   90.30
   pix_data[203]     output    Metal3 90.30   90.30
   pix_data[140]     output    Metal3 91.14   91.14
   pix_data[79]      output    Metal5 91.14   91.14
   pix_data[138]     output    Metal5 91.98   91.98
   pix_data[24]      output    Metal3 91.98   91.98
   pix_data[0]       output    Metal3 92.82   92.82
   pix_data[49]      output    Metal5 92.82   92.82
   pix_data[214]     output    Metal5 93.66   93.66
   pix_data[52]      output    Metal3 93.66   93.66
   pix_data[142]     output    Metal3 94.50   94.50
   pix_data[90]      output    Metal5 94.50   94.50
   pix_data[143]     output    Metal3 95.34   95.34
   pix_data[237]     output    Metal5 95.34   95.34
   pix_data[149]     output    Metal5 96.18   96.18
   pix_data[191]     output    Metal3 96.18   96.18
   pix_data[235]     output    Metal3 97.02   97.02
   pix_data[36]      output    Metal5 97.02   97.02
   pix_data[139]     output    Metal3 97.86   97.86
   pix_data[229]     output    Metal5 97.86   97.86
   pix_data[136]     output    Metal3 98.70   98.70
   pix_data[184]     output    Metal5 98.70   98.70
   pix_data[177]     output    Metal5 99.54   99.54
   pix_data[39]      output    Metal3 99.54   99.54
   pix_data[195]     output    Metal5 100.38  100.38
   pix_data[9]       output    Metal3 100.38  100.38
   pix_data[107]     output    Metal5 101.22  101.22
   pix_data[27]      output    Metal3 101.22  101.22
   pix_data[220]     output    Metal3 102.06  102.06
   pix_data[80]      output    Metal5 102.06  102.06
   pix_data[216]     output    Metal3 102.90  102.90
   pix_data[217]     output    Metal5 102.90  102.90
   pix_data[201]     output    Metal5 103.74  103.74
   pix_data[73]      output    Metal3 103.74  103.74
   pix_data[103]     output    Metal5 104.58  104.58
   pix_data[125]     output    Metal3 104.58  104.58
   pix_data[151]     output    Metal5 105.42  105.42
   pix_data[231]     output    Metal3 105.42  105.42
   pix_data[74]      output    Metal3 106.26  106.26
   pix_data[86]      output    Metal5 106.26  106.26
   pix_data[211]     output    Metal3 107.10  107.10
   pix_data[98]      output    Metal5 107.10  107.10
   pix_data[14]      output    Metal5 107.94  107.94
   pix_data[92]      output    Metal3 107.94  107.94
   pix_data[21]      output    Metal5 108.78  108.78
   pix_data[68]      output    Metal3 108.78  108.78
   pix_data[13]      output    Metal5 109.62  109.62
   pix_data[148]     output    Metal3 109.62  109.62
   pix_data[126]     output    Metal3 110.46  110.46
   pix_data[71]      output    Metal5 110.46  110.46
   pix_data[164]     output    Metal3 111.30  111.30
   pix_data[81]      output    Metal5 111.30  111.30
   pix_data[119]     output    Metal5 112.14  112.14
   pix_data[28]      output    Metal3 112.14  112.14
   pix_data[158]     output    Metal3 112.98  112.98
   pix_data[32]      output    Metal5 112.98  112.98
   pix_data[170]     output    Metal3 113.82  113.82
   pix_data[37]      output    Metal5 113.82  113.82
   pix_data[20]      output    Metal3 114.66  114.66
   pix_data[43]      output    Metal5 114.66  114.66
   pix_data[127]     output    Metal3 115.50  115.50
   pix_data[76]      output    Metal5 115.50  115.50
   pix_data[165]     output    Metal3 116.34  116.34
   pix_data[34]      output    Metal5 116.34  116.34
   pix_data[53]      output    Metal5 117.18  117.18
   pix_data[55]      output    Metal3 117.18  117.18
   pix_data[101]     output    Metal3 118.02  118.02
   pix_data[241]     output    Metal5 118.02  118.02
   pix_data[105]     output    Metal3 118.86  118.86
   pix_data[85]      output    Metal5 118.86  118.86
   pix_data[17]      output    Metal3 119.70  119.70
   pix_data[212]     output    Metal5 119.70  119.70
   pix_data[123]     output    Metal3 120.54  120.54
   pix_data[208]     output    Metal5 120.54  120.54
   pix_data[161]     output    Metal3 121.38  121.38
   pix_data[66]      output    Metal5 121.38  121.38
   pix_data[141]     output    Metal3 122.22  122.22
   pix_data[38]      output    Metal5 122.22  122.22
   pix_data[47]      output    Metal5 123.06  123.06
   pix_data[87]      output    Metal3 123.06  123.06
   pix_data[144]     output    Metal5 123.90  123.90
   pix_data[91]      output    Metal3 123.90  123.90
   pix_data[155]     output    Metal3 124.74  124.74
   pix_data[77]      output    Metal5 124.74  124.74
   pix_data[115]     output    Metal3 125.58  125.58
   pix_data[22]      output    Metal5 125.58  125.58
   pix_data[42]      output    Metal3 126.42  126.42
   pix_data[69]      output    Metal5 126.42  126.42
   pix_data[166]     output    Metal5 127.26  127.26
   pix_data[48]      output    Metal3 127.26  127.26
   pix_data[163]     output    Metal5 128.10  128.10
   pix_data[167]     output    Metal3 128.10  128.10
   pix_data[224]     output    Metal3 128.94  128.94
   pix_data[159]     output    Metal3 148.26  148.26
   pix_data[11]      output    Metal3 154.98  154.98
   pix_data[160]     output    Metal3 184.38  184.38
   pix_data[248]     output    Metal3 230.58  230.58
   pix_data[7]       output    Metal5 230.58  230.58
   pix_data[145]     output    Metal5 231.42  231.42
   pix_data[4]       output    Metal3 231.42  231.42
   pix_data[146]     output    Metal3 232.26  232.26
   pix_data[194]     output    Metal5 232.26  232.26
   pix_data[232]     output    Metal3 233.10  233.10
   pix_data[250]     output    Metal5 233.10  233.10
   pix_data[137]     output    Metal3 233.94  233.94
   pix_data[246]     output    Metal5 233.94  233.94
   pix_data[135]     output    Metal3 234.78  234.78
   pix_data[179]     output    Metal5 234.78  234.78
   pix_data[198]     output    Metal5 235.62  235.62
   pix_data[31]      output    Metal3 235.62  235.62
   pix_data[10]      output    Metal3 236.46  236.46
   pix_data[29]      output    Metal5 236.46  236.46
   pix_data[234]     output    Metal5 237.30  237.30
   pix_tag[8]        output    Metal3 237.30  237.30
   pix_data[190]     output    Metal5 238.14  238.14
   pix_data[225]     output    Metal3 238.14  238.14
   pix_data[249]     output    Metal5 238.98  238.98
   pix_data[2]       output    Metal3 238.98  238.98
   pix_data[178]     output    Metal5 239.82  239.82
   pix_data[183]     output    Metal3 239.82  239.82
   pix_data[129]     output    Metal3 240.66  240.66
   pix_data[243:242] output    Metal5 240.66  241.50
   pix_data[254]     output    Metal3 241.50  241.50
   pix_data[157]     output    Metal3 242.34  242.34
   pix_data[168]     output    Metal5 242.34  242.34
   pix_data[181]     output    Metal5 243.18  243.18
   pix_data[3]       output    Metal3 243.18  243.18
   pix_data[110]     output    Metal3 244.02  244.02
   pix_data[131]     output    Metal5 244.02  244.02
   pix_data[132]     output    Metal3 244.86  244.86
   pix_data[182]     output    Metal5 244.86  244.86
   pix_data[134]     output    Metal5 245.70  245.70
   pix_data[240]     output    Metal3 245.70  245.70
   pix_data[120]     output    Metal5 246.54  246.54
   pix_data[251]     output    Metal3 246.54  246.54
   pix_data[130]     output    Metal3 247.38  247.38
   pix_data[5]       output    Metal5 247.38  247.38
   pix_data[133]     output    Metal5 248.22  248.22
   pix_data[162]     output    Metal3 248.22  248.22
   pix_data[18]      output    Metal3 249.06  249.06
   pix_data[19]      output    Metal5 249.06  249.06
   pix_data[172]     output    Metal5 249.90  249.90
   pix_data[247]     output    Metal3 249.90  249.90
   pix_data[156]     output    Metal5 250.74  250.74
   pix_data[244]     output    Metal3 250.74  250.74
   pix_data[169]     output    Metal3 251.58  251.58
   pix_data[186]     output    Metal5 251.58  251.58
   pix_data[188]     output    Metal3 253.26  253.26
   pix_data[185]     output    Metal3 254.10  254.10
   pix_data[174]     output    Metal5 257.46  257.46
   pix_data[245]     output    Metal3 257.46  257.46
   pix_data[189]     output    Metal3 258.30  258.30
   pix_data[175]     output    Metal3 265.86  265.86
   pix_data[84]      output    Metal3 318.78  318.78
   pix_data[78]      output    Metal3 351.54  351.54
   pix_data[65]      output    Metal3 362.46  362.46
   pix_data[121]     output    Metal3 374.22  374.22
   pix_data[41]      output    Metal3 385.98  385.98
   pix_data[122]     output    Metal3 394.38  394.38
   pix_data[62:61]   output    Metal3 403.62  417.06
   pix_data[118]     output    Metal3 426.30  426.30
   pix_data[56]      output    Metal3 432.18  432.18
   pix_data[124]     output    Metal3 441.42  441.42
   pix_data[60]      output    Metal3 449.82  449.82
   pix_data[40]      output    Metal3 459.90  459.90
   pix_data[45]      output    Metal3 469.14  469.14
   pix_data[59]      output    Metal3 479.22  479.22
   pix_data[64]      output    Metal3 488.46  488.46
   pix_data[117]     output    Metal3 495.18  495.18
   pix_data[75]      output    Metal3 501.90  501.90
   pix_data[113]     output    Metal3 511.14  511.14
   pix_data[70]      output    Metal3 515.34  515.34
   pix_data[112]     output    Metal3 526.26  526.26
   pix_data[46]      output    Metal3 531.30  531.30
   pix_data[54]      output    Metal3 539.70  539.70
   pix_data[44]      output    Metal3 545.58  545.58
   pix_data[116]     output    Metal3 553.14  553.14
   pix_data[57]      output    Metal3 554.82  554.82
   pix_data[67]      output    Metal5 564.90  564.90
   pix_data[72]      output    Metal3 564.90  564.90
   pix_data[50]      output    Metal3 577.50  577.50
   pix_data[63]      output    Metal3 578.34  578.34
   pix_data[58]      output    Metal3 580.86  580.86
   pix_tag[17]       output    Metal3 1198.26 1198.26
   pix_valid         output    Metal3 1199.94 1199.94
   pix_ready         input     Metal3 1203.30 1203.30
   pix_tag[10]       output    Metal3 1207.50 1207.50
   pix_tag[12:11]    output    Metal3 1215.06 1220.94
   pix_tag[18]       output    Metal3 1230.18 1230.18
   pix_tag[14]       output    Metal3 1231.02 1231.02
   pix_tag[19]       output    Metal3 1247.82 1247.82
   pix_tag[15]       output    Metal3 1260.42 1260.42
   pix_tag[9]        output    Metal3 1262.94 1262.94
   pix_tag[13]       output    Metal3 1263.78 1263.78
   pix_tag[0]        output    Metal3 1315.86 1315.86
   pix_tag[16]       output    Metal3 1316.70 1316.70
   pix_tag[6]        output    Metal5 1316.70 1316.70
   pix_tag[1]        output    Metal5 1317.54 1317.54
   pix_tag[7]        output    Metal3 1317.54 1317.54
   pix_tag[4]        output    Metal5 1318.38 1318.38
   pix_tag[5]        output    Metal3 1318.38 1318.38
   pix_tag[2]        output    Metal5 1319.22 1319.22
   pix_tag[3]        output    Metal3 1319.22 1319.22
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
