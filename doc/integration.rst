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
variation derates that the timing checks add, on the layout of commit
4225d44 (``make clock_check``).

.. table:: Clock insertion delay

   ============ ======= ======= ========= ======== ============ ==================
   Clock        Corner  Sinks   Insertion Skew     Mean arrival SRAM clock pins
   ============ ======= ======= ========= ======== ============ ==================
   core_clk     slow    11,928  2.270 ns  0.325 ns 2.088 ns     1.946 to 2.097 ns
   core_clk     fast    11,928  1.109 ns  0.155 ns 1.007 ns     0.957 to 1.081 ns
   fabric_clk   slow    540     1.431 ns  0.132 ns 1.356 ns     1.298 to 1.307 ns
   fabric_clk   fast    540     0.692 ns  0.062 ns 0.656 ns     0.637 to 0.643 ns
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

   =================== ========= ====== ======= =======
   Pins                Direction Layer  From um To um
   =================== ========= ====== ======= =======
   m_axi_rdata[0]      input     Metal2 780.96  780.96
   m_axi_rdata[6]      input     Metal4 780.96  780.96
   m_axi_rdata[1]      input     Metal2 781.92  781.92
   m_axi_rdata[2]      input     Metal4 781.92  781.92
   m_axi_rdata[3]      input     Metal2 782.88  782.88
   m_axi_rdata[4]      input     Metal4 782.88  782.88
   m_axi_rdata[5]      input     Metal2 783.84  783.84
   m_axi_rdata[7]      input     Metal4 783.84  783.84
   m_axi_rdata[8]      input     Metal2 784.80  784.80
   m_axi_rdata[9]      input     Metal4 784.80  784.80
   m_axi_rdata[10]     input     Metal2 785.76  785.76
   m_axi_rdata[11]     input     Metal4 785.76  785.76
   m_axi_rdata[12]     input     Metal2 786.72  786.72
   m_axi_rdata[13]     input     Metal4 786.72  786.72
   m_axi_rdata[14]     input     Metal2 787.68  787.68
   m_axi_rdata[15]     input     Metal4 787.68  787.68
   m_axi_rdata[16]     input     Metal2 788.64  788.64
   m_axi_rdata[17]     input     Metal4 788.64  788.64
   m_axi_rdata[18]     input     Metal2 789.60  789.60
   m_axi_rdata[19]     input     Metal4 789.60  789.60
   m_axi_rdata[20]     input     Metal2 790.56  790.56
   m_axi_rdata[21]     input     Metal4 790.56  790.56
   m_axi_rdata[22]     input     Metal2 791.52  791.52
   m_axi_rdata[23]     input     Metal4 791.52  791.52
   m_axi_rdata[24]     input     Metal2 792.48  792.48
   m_axi_rdata[25]     input     Metal4 792.48  792.48
   m_axi_rdata[26]     input     Metal2 793.44  793.44
   m_axi_rdata[27]     input     Metal4 793.44  793.44
   m_axi_rdata[28]     input     Metal2 794.40  794.40
   m_axi_rdata[29]     input     Metal4 794.40  794.40
   m_axi_rdata[30]     input     Metal2 795.36  795.36
   m_axi_rdata[31]     input     Metal4 795.36  795.36
   m_axi_rid[3]        input     Metal2 796.32  796.32
   m_axi_rlast         input     Metal4 796.32  796.32
   m_axi_rid[1]        input     Metal2 797.28  797.28
   m_axi_rid[2]        input     Metal4 797.28  797.28
   m_axi_rid[0]        input     Metal2 798.24  798.24
   m_axi_araddr[25]    output    Metal2 1000.80 1000.80
   m_axi_araddr[22]    output    Metal2 1173.60 1173.60
   m_axi_araddr[14]    output    Metal2 1174.56 1174.56
   m_axi_araddr[28]    output    Metal2 1183.20 1183.20
   m_axi_araddr[19]    output    Metal2 1186.08 1186.08
   m_axi_araddr[26]    output    Metal2 1191.84 1191.84
   m_axi_araddr[12]    output    Metal4 1200.48 1200.48
   m_axi_araddr[27]    output    Metal2 1200.48 1200.48
   m_axi_araddr[15]    output    Metal2 1207.20 1207.20
   m_axi_araddr[31:30] output    Metal2 1208.16 1212.96
   m_axi_araddr[5:6]   output    Metal2 1218.72 1220.64
   m_axi_araddr[17:18] output    Metal2 1221.60 1225.44
   m_axi_araddr[23]    output    Metal2 1238.88 1238.88
   m_axi_araddr[20]    output    Metal2 1240.80 1240.80
   m_axi_araddr[8]     output    Metal4 1242.72 1242.72
   m_axi_arlen[0]      output    Metal2 1242.72 1242.72
   m_axi_araddr[11]    output    Metal4 1244.64 1244.64
   m_axi_araddr[4]     output    Metal2 1244.64 1244.64
   m_axi_araddr[21]    output    Metal2 1249.44 1249.44
   m_axi_araddr[3]     output    Metal2 1253.28 1253.28
   m_axi_araddr[9]     output    Metal2 1260.00 1260.00
   m_axi_araddr[16]    output    Metal2 1265.76 1265.76
   m_axi_araddr[29]    output    Metal2 1274.40 1274.40
   m_axi_araddr[13]    output    Metal2 1284.00 1284.00
   m_axi_araddr[7]     output    Metal2 1303.20 1303.20
   m_axi_araddr[24]    output    Metal2 1308.00 1308.00
   m_axi_araddr[10]    output    Metal2 1335.84 1335.84
   m_axi_arready       input     Metal2 1358.88 1358.88
   m_axi_arvalid       output    Metal2 1384.80 1384.80
   m_axi_arlen[1]      output    Metal2 1401.12 1401.12
   m_axi_rvalid        input     Metal2 1486.56 1486.56
   m_axi_rresp[0]      input     Metal2 1489.44 1489.44
   m_axi_rresp[1]      input     Metal4 1489.44 1489.44
   m_axi_arid[1]       output    Metal4 1492.32 1492.32
   m_axi_rready        output    Metal2 1492.32 1492.32
   m_axi_arcache[0]    output    Metal4 1493.28 1493.28
   m_axi_arlen[5]      output    Metal2 1493.28 1493.28
   m_axi_arcache[3]    output    Metal2 1494.24 1494.24
   m_axi_arid[0]       output    Metal4 1494.24 1494.24
   m_axi_araddr[2]     output    Metal4 1495.20 1495.20
   m_axi_arlen[3]      output    Metal2 1495.20 1495.20
   m_axi_arburst[1]    output    Metal4 1496.16 1496.16
   m_axi_arprot[2]     output    Metal2 1496.16 1496.16
   m_axi_arcache[1]    output    Metal2 1497.12 1497.12
   m_axi_arsize[1]     output    Metal4 1497.12 1497.12
   m_axi_arlen[7]      output    Metal4 1498.08 1498.08
   m_axi_arprot[1]     output    Metal2 1498.08 1498.08
   m_axi_arburst[0]    output    Metal4 1499.04 1499.04
   m_axi_arsize[2]     output    Metal2 1499.04 1499.04
   m_axi_araddr[1]     output    Metal2 1500.00 1500.00
   m_axi_arprot[0]     output    Metal4 1500.00 1500.00
   m_axi_arlen[6]      output    Metal4 1500.96 1500.96
   m_axi_arsize[0]     output    Metal2 1500.96 1500.96
   m_axi_arid[3]       output    Metal2 1501.92 1501.92
   m_axi_arlen[2]      output    Metal4 1501.92 1501.92
   m_axi_araddr[0]     output    Metal2 1502.88 1502.88
   m_axi_arid[2]       output    Metal4 1502.88 1502.88
   m_axi_arcache[2]    output    Metal2 1503.84 1503.84
   m_axi_arlen[4]      output    Metal4 1503.84 1503.84
   m_axi_rdata[32]     input     Metal2 1504.80 1504.80
   m_axi_rdata[33]     input     Metal4 1504.80 1504.80
   m_axi_rdata[34]     input     Metal2 1505.76 1505.76
   m_axi_rdata[35]     input     Metal4 1505.76 1505.76
   m_axi_rdata[36]     input     Metal2 1506.72 1506.72
   m_axi_rdata[37]     input     Metal4 1506.72 1506.72
   m_axi_rdata[38]     input     Metal2 1507.68 1507.68
   m_axi_rdata[39]     input     Metal4 1507.68 1507.68
   m_axi_rdata[40]     input     Metal2 1508.64 1508.64
   m_axi_rdata[41]     input     Metal4 1508.64 1508.64
   m_axi_rdata[42]     input     Metal2 1509.60 1509.60
   m_axi_rdata[43]     input     Metal4 1509.60 1509.60
   m_axi_rdata[44]     input     Metal2 1510.56 1510.56
   m_axi_rdata[45]     input     Metal4 1510.56 1510.56
   m_axi_rdata[46]     input     Metal2 1511.52 1511.52
   m_axi_rdata[47]     input     Metal4 1511.52 1511.52
   m_axi_rdata[48]     input     Metal2 1512.48 1512.48
   m_axi_rdata[49]     input     Metal4 1512.48 1512.48
   m_axi_rdata[50]     input     Metal2 1513.44 1513.44
   m_axi_rdata[51]     input     Metal4 1513.44 1513.44
   m_axi_rdata[52]     input     Metal2 1514.40 1514.40
   m_axi_rdata[53]     input     Metal4 1514.40 1514.40
   m_axi_rdata[54]     input     Metal2 1515.36 1515.36
   m_axi_rdata[55]     input     Metal4 1515.36 1515.36
   m_axi_rdata[56]     input     Metal2 1516.32 1516.32
   m_axi_rdata[57]     input     Metal4 1516.32 1516.32
   m_axi_rdata[59]     input     Metal2 1517.28 1517.28
   m_axi_rdata[60]     input     Metal4 1517.28 1517.28
   m_axi_rdata[58]     input     Metal4 1518.24 1518.24
   m_axi_rdata[61:62]  input     Metal2 1518.24 1519.20
   m_axi_rdata[63]     input     Metal4 1519.20 1519.20
   =================== ========= ====== ======= =======

On the east edge, from south to north, the pins lie as follows.

.. table:: Pins on the east edge

   ================= ========= ====== ======= =======
   Pins              Direction Layer  From um To um
   ================= ========= ====== ======= =======
   pix_data[101]     output    Metal3 60.06   60.06
   pix_data[102]     output    Metal5 60.06   60.06
   pix_data[103]     output    Metal3 60.90   60.90
   pix_data[104]     output    Metal5 60.90   60.90
   pix_data[105]     output    Metal3 61.74   61.74
   pix_data[106]     output    Metal5 61.74   61.74
   pix_data[107]     output    Metal3 62.58   62.58
   pix_data[108]     output    Metal5 62.58   62.58
   pix_data[109]     output    Metal3 63.42   63.42
   pix_data[110]     output    Metal5 63.42   63.42
   pix_data[111]     output    Metal3 64.26   64.26
   pix_data[115]     output    Metal5 64.26   64.26
   pix_data[116]     output    Metal3 65.10   65.10
   pix_data[118]     output    Metal5 65.10   65.10
   pix_data[120]     output    Metal3 65.94   65.94
   pix_data[125]     output    Metal5 65.94   65.94
   pix_data[123]     output    Metal3 66.78   66.78
   pix_data[126]     output    Metal5 66.78   66.78
   pix_data[44]      output    Metal3 67.62   67.62
   pix_data[46]      output    Metal5 67.62   67.62
   pix_data[48]      output    Metal3 68.46   68.46
   pix_data[55]      output    Metal5 68.46   68.46
   pix_data[122]     output    Metal3 69.30   69.30
   pix_data[59]      output    Metal5 69.30   69.30
   pix_data[112]     output    Metal3 70.14   70.14
   pix_data[62]      output    Metal5 70.14   70.14
   pix_data[100]     output    Metal3 70.98   70.98
   pix_data[53]      output    Metal5 70.98   70.98
   pix_data[51]      output    Metal3 71.82   71.82
   pix_data[63]      output    Metal5 71.82   71.82
   pix_data[127]     output    Metal3 72.66   72.66
   pix_data[52]      output    Metal5 72.66   72.66
   pix_data[54]      output    Metal3 73.50   73.50
   pix_data[67]      output    Metal5 73.50   73.50
   pix_data[49]      output    Metal3 74.34   74.34
   pix_data[69]      output    Metal5 74.34   74.34
   pix_data[70]      output    Metal3 75.18   75.18
   pix_data[74]      output    Metal5 75.18   75.18
   pix_data[119]     output    Metal3 76.02   76.02
   pix_data[75]      output    Metal5 76.02   76.02
   pix_data[76]      output    Metal3 76.86   76.86
   pix_data[77]      output    Metal5 76.86   76.86
   pix_data[45]      output    Metal3 77.70   77.70
   pix_data[66]      output    Metal5 77.70   77.70
   pix_data[79]      output    Metal3 78.54   78.54
   pix_data[80]      output    Metal5 78.54   78.54
   pix_data[50]      output    Metal3 79.38   79.38
   pix_data[81]      output    Metal5 79.38   79.38
   pix_data[82]      output    Metal3 80.22   80.22
   pix_data[83]      output    Metal5 80.22   80.22
   pix_data[84]      output    Metal3 81.06   81.06
   pix_data[85]      output    Metal5 81.06   81.06
   pix_data[117]     output    Metal3 81.90   81.90
   pix_data[72]      output    Metal5 81.90   81.90
   pix_data[86]      output    Metal3 82.74   82.74
   pix_data[87]      output    Metal5 82.74   82.74
   pix_data[113]     output    Metal3 83.58   83.58
   pix_data[61]      output    Metal5 83.58   83.58
   pix_data[57]      output    Metal3 84.42   84.42
   pix_data[58]      output    Metal5 84.42   84.42
   pix_data[40]      output    Metal3 85.26   85.26
   pix_data[88]      output    Metal5 85.26   85.26
   pix_data[71]      output    Metal3 86.10   86.10
   pix_data[78]      output    Metal5 86.10   86.10
   pix_data[124]     output    Metal3 86.94   86.94
   pix_data[89]      output    Metal5 86.94   86.94
   pix_data[60]      output    Metal3 87.78   87.78
   pix_data[91]      output    Metal5 87.78   87.78
   pix_data[47]      output    Metal3 88.62   88.62
   pix_data[92]      output    Metal5 88.62   88.62
   pix_data[93]      output    Metal3 89.46   89.46
   pix_data[94]      output    Metal5 89.46   89.46
   pix_data[95]      output    Metal3 90.30   90.30
   pix_data[96]      output    Metal5 90.30   90.30
   pix_data[56]      output    Metal3 91.14   91.14
   pix_data[73]      output    Metal5 91.14   91.14
   pix_data[97]      output    Metal3 91.98   91.98
   pix_data[98]      output    Metal5 91.98   91.98
   pix_data[30]      output    Metal5 92.82   92.82
   pix_data[99]      output    Metal3 92.82   92.82
   pix_data[21]      output    Metal3 111.30  111.30
   pix_data[43]      output    Metal3 112.98  112.98
   pix_data[68]      output    Metal3 123.06  123.06
   pix_data[121]     output    Metal3 158.34  158.34
   pix_data[29]      output    Metal3 168.42  168.42
   pix_data[42]      output    Metal3 180.18  180.18
   pix_data[64]      output    Metal3 192.78  192.78
   pix_data[2]       output    Metal5 236.46  236.46
   pix_data[9]       output    Metal3 236.46  236.46
   pix_data[17]      output    Metal5 237.30  237.30
   pix_data[25]      output    Metal3 237.30  237.30
   pix_data[12]      output    Metal5 238.14  238.14
   pix_data[3]       output    Metal3 238.14  238.14
   pix_data[0]       output    Metal3 238.98  238.98
   pix_data[24]      output    Metal5 238.98  238.98
   pix_data[31]      output    Metal5 239.82  239.82
   pix_data[34]      output    Metal3 239.82  239.82
   pix_data[14]      output    Metal3 240.66  240.66
   pix_data[39]      output    Metal5 240.66  240.66
   pix_data[10]      output    Metal3 241.50  241.50
   pix_data[11]      output    Metal5 241.50  241.50
   pix_data[26]      output    Metal5 242.34  242.34
   pix_data[27]      output    Metal3 242.34  242.34
   pix_data[36]      output    Metal3 243.18  243.18
   pix_data[6]       output    Metal5 243.18  243.18
   pix_data[33]      output    Metal3 244.86  244.86
   pix_data[28]      output    Metal3 247.38  247.38
   pix_data[8]       output    Metal3 249.90  249.90
   pix_data[241]     output    Metal3 732.90  732.90
   pix_data[247]     output    Metal5 734.58  734.58
   pix_data[254]     output    Metal3 736.26  736.26
   pix_data[246]     output    Metal3 742.14  742.14
   pix_data[226]     output    Metal3 742.98  742.98
   pix_data[240]     output    Metal3 749.70  749.70
   pix_data[252]     output    Metal3 750.54  750.54
   pix_data[243]     output    Metal3 753.06  753.06
   pix_data[236]     output    Metal3 759.78  759.78
   pix_data[228]     output    Metal3 763.98  763.98
   pix_data[217]     output    Metal3 766.50  766.50
   pix_data[234]     output    Metal3 773.22  773.22
   pix_data[248]     output    Metal3 774.90  774.90
   pix_data[220]     output    Metal3 781.62  781.62
   pix_data[222:223] output    Metal3 787.50  790.86
   pix_data[218]     output    Metal3 799.26  799.26
   pix_data[239]     output    Metal3 800.94  800.94
   pix_data[219]     output    Metal3 810.18  810.18
   pix_data[245]     output    Metal3 813.54  813.54
   pix_data[90]      output    Metal3 818.58  818.58
   pix_data[237]     output    Metal3 826.98  826.98
   pix_data[235]     output    Metal3 829.50  829.50
   pix_data[216]     output    Metal3 839.58  839.58
   pix_data[233]     output    Metal3 842.10  842.10
   pix_data[221]     output    Metal3 849.66  849.66
   pix_data[244]     output    Metal3 853.86  853.86
   pix_data[251]     output    Metal3 863.94  863.94
   pix_data[249]     output    Metal3 864.78  864.78
   pix_data[238]     output    Metal3 874.86  874.86
   pix_data[212]     output    Metal3 878.22  878.22
   pix_data[227]     output    Metal3 884.94  884.94
   pix_data[255]     output    Metal5 890.82  890.82
   pix_data[242]     output    Metal3 895.02  895.02
   pix_data[229:230] output    Metal3 904.26  905.10
   pix_data[225]     output    Metal3 915.18  915.18
   pix_data[231]     output    Metal3 916.02  916.02
   pix_data[253]     output    Metal3 926.94  926.94
   pix_data[224]     output    Metal3 930.30  930.30
   pix_data[232]     output    Metal3 937.02  937.02
   pix_data[210:209] output    Metal3 942.06  944.58
   pix_data[187]     output    Metal3 955.50  955.50
   pix_data[211]     output    Metal5 955.50  955.50
   pix_data[15]      output    Metal5 964.74  964.74
   pix_data[208]     output    Metal3 968.10  968.10
   pix_data[191]     output    Metal3 971.46  971.46
   pix_data[185]     output    Metal3 977.34  977.34
   pix_data[215]     output    Metal3 981.54  981.54
   pix_data[190]     output    Metal3 983.22  983.22
   pix_data[189]     output    Metal5 993.30  993.30
   pix_data[200]     output    Metal3 993.30  993.30
   pix_data[207]     output    Metal5 1000.86 1000.86
   pix_data[157]     output    Metal3 1006.74 1006.74
   pix_data[153]     output    Metal3 1008.42 1008.42
   pix_data[186]     output    Metal3 1016.82 1016.82
   pix_data[154:155] output    Metal5 1017.66 1023.54
   pix_data[201]     output    Metal3 1025.22 1025.22
   pix_data[205]     output    Metal3 1032.78 1032.78
   pix_data[156]     output    Metal3 1035.30 1035.30
   pix_data[184]     output    Metal3 1036.14 1036.14
   pix_data[203]     output    Metal3 1044.54 1044.54
   pix_data[204]     output    Metal5 1044.54 1044.54
   pix_data[136]     output    Metal3 1049.58 1049.58
   pix_data[152]     output    Metal5 1055.46 1055.46
   pix_data[158]     output    Metal3 1055.46 1055.46
   pix_data[177]     output    Metal5 1058.82 1058.82
   pix_data[202]     output    Metal3 1064.70 1064.70
   pix_data[250]     output    Metal5 1069.74 1069.74
   pix_data[180]     output    Metal5 1072.26 1072.26
   pix_data[142]     output    Metal3 1076.46 1076.46
   pix_data[171]     output    Metal3 1081.50 1081.50
   pix_data[179]     output    Metal3 1086.54 1086.54
   pix_data[206]     output    Metal5 1086.54 1086.54
   pix_data[164]     output    Metal3 1094.10 1094.10
   pix_data[176]     output    Metal5 1096.62 1096.62
   pix_data[178]     output    Metal3 1099.14 1099.14
   pix_data[140]     output    Metal3 1104.18 1104.18
   pix_data[182]     output    Metal3 1107.54 1107.54
   pix_data[173]     output    Metal3 1113.42 1113.42
   pix_data[162]     output    Metal5 1114.26 1114.26
   pix_data[137]     output    Metal3 1123.50 1123.50
   pix_data[174]     output    Metal5 1123.50 1123.50
   pix_data[175]     output    Metal3 1128.54 1128.54
   pix_data[167]     output    Metal3 1130.22 1130.22
   pix_data[159]     output    Metal3 1133.58 1133.58
   pix_data[166]     output    Metal3 1140.30 1140.30
   pix_data[168]     output    Metal3 1141.14 1141.14
   pix_data[172]     output    Metal5 1141.14 1141.14
   pix_data[170]     output    Metal3 1150.38 1150.38
   pix_data[163]     output    Metal3 1151.22 1151.22
   pix_data[196]     output    Metal3 1154.58 1154.58
   pix_data[139]     output    Metal3 1162.98 1162.98
   pix_data[169]     output    Metal5 1162.98 1162.98
   pix_data[161]     output    Metal3 1164.66 1164.66
   pix_data[143]     output    Metal3 1165.50 1165.50
   pix_data[192]     output    Metal3 1175.58 1175.58
   pix_data[134]     output    Metal3 1177.26 1177.26
   pix_data[160]     output    Metal3 1179.78 1179.78
   pix_data[135]     output    Metal3 1181.46 1181.46
   pix_data[138]     output    Metal3 1185.66 1185.66
   pix_data[129]     output    Metal3 1191.54 1191.54
   pix_data[195]     output    Metal5 1191.54 1191.54
   pix_data[130]     output    Metal5 1195.74 1195.74
   pix_data[198]     output    Metal5 1196.58 1196.58
   pix_data[149]     output    Metal3 1204.98 1204.98
   pix_data[165]     output    Metal5 1205.82 1205.82
   pix_data[194]     output    Metal3 1206.66 1206.66
   pix_data[128]     output    Metal3 1207.50 1207.50
   pix_data[199]     output    Metal3 1215.06 1215.06
   pix_data[151]     output    Metal3 1215.90 1215.90
   pix_data[131]     output    Metal3 1216.74 1216.74
   pix_data[147]     output    Metal3 1217.58 1217.58
   pix_data[145]     output    Metal3 1226.82 1226.82
   pix_data[132:133] output    Metal3 1227.66 1235.22
   pix_data[148]     output    Metal3 1236.90 1236.90
   pix_data[150]     output    Metal3 1244.46 1244.46
   pix_data[146]     output    Metal3 1246.98 1246.98
   pix_data[193]     output    Metal3 1299.06 1299.06
   pix_tag[16]       output    Metal3 1299.90 1299.90
   pix_tag[17]       output    Metal5 1299.90 1299.90
   pix_tag[18]       output    Metal3 1300.74 1300.74
   pix_tag[19]       output    Metal5 1300.74 1300.74
   pix_tag[1]        output    Metal3 1301.58 1301.58
   pix_tag[2]        output    Metal5 1301.58 1301.58
   pix_tag[3]        output    Metal3 1302.42 1302.42
   pix_tag[4]        output    Metal5 1302.42 1302.42
   pix_tag[5]        output    Metal3 1303.26 1303.26
   pix_tag[6]        output    Metal5 1303.26 1303.26
   pix_tag[7]        output    Metal3 1304.10 1304.10
   pix_tag[8]        output    Metal5 1304.10 1304.10
   pix_tag[9]        output    Metal3 1304.94 1304.94
   pix_valid         output    Metal5 1304.94 1304.94
   pix_tag[14]       output    Metal5 1305.78 1305.78
   pix_tag[15]       output    Metal3 1305.78 1305.78
   pix_tag[12]       output    Metal5 1306.62 1306.62
   pix_tag[13]       output    Metal3 1306.62 1306.62
   pix_tag[10]       output    Metal5 1307.46 1307.46
   pix_tag[11]       output    Metal3 1307.46 1307.46
   pix_ready         input     Metal5 1308.30 1308.30
   pix_tag[0]        output    Metal3 1308.30 1308.30
   pix_data[65]      output    Metal5 1309.14 1309.14
   pix_data[7]       output    Metal3 1309.14 1309.14
   pix_data[4]       output    Metal5 1309.98 1309.98
   pix_data[5]       output    Metal3 1309.98 1309.98
   pix_data[38]      output    Metal5 1310.82 1310.82
   pix_data[41]      output    Metal3 1310.82 1310.82
   pix_data[35]      output    Metal5 1311.66 1311.66
   pix_data[37]      output    Metal3 1311.66 1311.66
   pix_data[23]      output    Metal5 1312.50 1312.50
   pix_data[32]      output    Metal3 1312.50 1312.50
   pix_data[214]     output    Metal5 1313.34 1313.34
   pix_data[22]      output    Metal3 1313.34 1313.34
   pix_data[20]      output    Metal5 1314.18 1314.18
   pix_data[213]     output    Metal3 1314.18 1314.18
   pix_data[19]      output    Metal5 1315.02 1315.02
   pix_data[1]       output    Metal3 1315.02 1315.02
   pix_data[18]      output    Metal5 1315.86 1315.86
   pix_data[197]     output    Metal3 1315.86 1315.86
   pix_data[183]     output    Metal5 1316.70 1316.70
   pix_data[188]     output    Metal3 1316.70 1316.70
   pix_data[16]      output    Metal5 1317.54 1317.54
   pix_data[181]     output    Metal3 1317.54 1317.54
   pix_data[141]     output    Metal5 1318.38 1318.38
   pix_data[144]     output    Metal3 1318.38 1318.38
   pix_data[114]     output    Metal5 1319.22 1319.22
   pix_data[13]      output    Metal3 1319.22 1319.22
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
