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
7. The figures below are those of the routed layout of commit 893867b with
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
893867b (``make clock_check``).

.. table:: Clock insertion delay

   ============ ======= ======= ========= ======== ============ ==================
   Clock        Corner  Sinks   Insertion Skew     Mean arrival SRAM clock pins
   ============ ======= ======= ========= ======== ============ ==================
   core_clk     slow    11,947  2.084 ns  0.297 ns 1.929 ns     1.787 to 1.899 ns
   core_clk     fast    11,947  1.099 ns  0.238 ns 0.940 ns     0.861 to 0.953 ns
   fabric_clk   slow    544     1.496 ns  0.097 ns 1.471 ns     1.399 to 1.405 ns
   fabric_clk   fast    544     0.721 ns  0.036 ns 0.713 ns     0.685 to 0.686 ns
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
   m_axi_rdata[3]     input     Metal4 781.92  781.92
   m_axi_rdata[2]     input     Metal2 782.88  782.88
   m_axi_rdata[7]     input     Metal4 782.88  782.88
   m_axi_rdata[4]     input     Metal2 783.84  783.84
   m_axi_rdata[5]     input     Metal4 783.84  783.84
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
   m_axi_araddr[22]   output    Metal2 1170.72 1170.72
   m_axi_araddr[17]   output    Metal2 1174.56 1174.56
   m_axi_arvalid      output    Metal2 1176.48 1176.48
   m_axi_araddr[14]   output    Metal2 1177.44 1177.44
   m_axi_araddr[9]    output    Metal2 1182.24 1182.24
   m_axi_araddr[21]   output    Metal2 1210.08 1210.08
   m_axi_araddr[16]   output    Metal2 1214.88 1214.88
   m_axi_araddr[24]   output    Metal2 1217.76 1217.76
   m_axi_araddr[7]    output    Metal2 1218.72 1218.72
   m_axi_araddr[13]   output    Metal2 1223.52 1223.52
   m_axi_araddr[27]   output    Metal4 1229.28 1229.28
   m_axi_araddr[8]    output    Metal2 1229.28 1229.28
   m_axi_araddr[26]   output    Metal2 1230.24 1230.24
   m_axi_araddr[31]   output    Metal4 1230.24 1230.24
   m_axi_araddr[25]   output    Metal2 1234.08 1234.08
   m_axi_araddr[29]   output    Metal2 1236.00 1236.00
   m_axi_araddr[15]   output    Metal2 1239.84 1239.84
   m_axi_araddr[10]   output    Metal2 1240.80 1240.80
   m_axi_araddr[12]   output    Metal2 1254.24 1254.24
   m_axi_araddr[4]    output    Metal4 1254.24 1254.24
   m_axi_araddr[19]   output    Metal2 1256.16 1256.16
   m_axi_araddr[28]   output    Metal2 1259.04 1259.04
   m_axi_araddr[18]   output    Metal2 1262.88 1262.88
   m_axi_araddr[20]   output    Metal2 1263.84 1263.84
   m_axi_araddr[23]   output    Metal4 1263.84 1263.84
   m_axi_araddr[30]   output    Metal2 1267.68 1267.68
   m_axi_araddr[5]    output    Metal2 1286.88 1286.88
   m_axi_araddr[11]   output    Metal2 1298.40 1298.40
   m_axi_araddr[3]    output    Metal2 1324.32 1324.32
   m_axi_araddr[6]    output    Metal2 1336.80 1336.80
   m_axi_arlen[0:1]   output    Metal2 1349.28 1357.92
   m_axi_arready      input     Metal2 1389.60 1389.60
   m_axi_rresp[0:1]   input     Metal2 1412.64 1413.60
   m_axi_rready       output    Metal2 1491.36 1491.36
   m_axi_arid[3]      output    Metal4 1492.32 1492.32
   m_axi_rvalid       input     Metal2 1492.32 1492.32
   m_axi_arcache[0]   output    Metal2 1493.28 1493.28
   m_axi_arlen[2]     output    Metal4 1493.28 1493.28
   m_axi_arid[1]      output    Metal2 1494.24 1494.24
   m_axi_arlen[4]     output    Metal4 1494.24 1494.24
   m_axi_arsize[1]    output    Metal4 1495.20 1495.20
   m_axi_arsize[2]    output    Metal2 1495.20 1495.20
   m_axi_araddr[0]    output    Metal2 1496.16 1496.16
   m_axi_arid[0]      output    Metal4 1496.16 1496.16
   m_axi_arid[2]      output    Metal4 1497.12 1497.12
   m_axi_arsize[0]    output    Metal2 1497.12 1497.12
   m_axi_araddr[2]    output    Metal4 1498.08 1498.08
   m_axi_arlen[3]     output    Metal2 1498.08 1498.08
   m_axi_araddr[1]    output    Metal4 1499.04 1499.04
   m_axi_arlen[6]     output    Metal2 1499.04 1499.04
   m_axi_arcache[1]   output    Metal2 1500.00 1500.00
   m_axi_arlen[5]     output    Metal4 1500.00 1500.00
   m_axi_arprot[1]    output    Metal2 1500.96 1500.96
   m_axi_arprot[2]    output    Metal4 1500.96 1500.96
   m_axi_arburst[0]   output    Metal4 1501.92 1501.92
   m_axi_arcache[3:2] output    Metal2 1501.92 1502.88
   m_axi_arlen[7]     output    Metal4 1502.88 1502.88
   m_axi_arburst[1]   output    Metal4 1503.84 1503.84
   m_axi_arprot[0]    output    Metal2 1503.84 1503.84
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
   m_axi_rdata[58]    input     Metal4 1518.24 1518.24
   m_axi_rdata[61:62] input     Metal2 1518.24 1519.20
   m_axi_rdata[63]    input     Metal4 1519.20 1519.20
   ================== ========= ====== ======= =======

On the east edge, from south to north, the pins lie as follows.

.. table:: Pins on the east edge

   ================= ========= ====== ======= =======
   Pins              Direction Layer  From um To um
   ================= ========= ====== ======= =======
   pix_data[193]     output    Metal3 1087.38 1087.38
   pix_data[195:196] output    Metal3 1088.22 1089.06
   pix_data[227]     output    Metal3 1094.10 1094.10
   pix_data[199]     output    Metal3 1094.94 1094.94
   pix_data[192]     output    Metal3 1096.62 1096.62
   pix_data[231]     output    Metal3 1101.66 1101.66
   pix_data[154]     output    Metal3 1106.70 1106.70
   pix_tag[0]        output    Metal3 1110.06 1110.06
   pix_data[229]     output    Metal3 1110.90 1110.90
   pix_data[226]     output    Metal3 1119.30 1119.30
   pix_tag[1]        output    Metal3 1120.14 1120.14
   pix_data[210]     output    Metal3 1123.50 1123.50
   pix_data[225]     output    Metal3 1129.38 1129.38
   pix_tag[2]        output    Metal3 1131.06 1131.06
   pix_data[224]     output    Metal3 1140.30 1140.30
   pix_tag[3:4]      output    Metal3 1141.14 1148.70
   pix_data[234]     output    Metal3 1149.54 1149.54
   pix_data[216]     output    Metal3 1157.10 1157.10
   pix_tag[5]        output    Metal3 1159.62 1159.62
   pix_data[236]     output    Metal3 1164.66 1164.66
   pix_data[172]     output    Metal3 1170.54 1170.54
   pix_tag[6]        output    Metal3 1175.58 1175.58
   pix_data[206]     output    Metal3 1178.10 1178.10
   pix_data[188]     output    Metal3 1186.50 1186.50
   pix_tag[7]        output    Metal5 1186.50 1186.50
   pix_data[170]     output    Metal3 1194.06 1194.06
   pix_data[237]     output    Metal3 1199.94 1199.94
   pix_data[219]     output    Metal3 1209.18 1209.18
   pix_data[200]     output    Metal3 1213.38 1213.38
   pix_data[180]     output    Metal3 1215.90 1215.90
   pix_data[186]     output    Metal5 1216.74 1216.74
   pix_data[215]     output    Metal3 1216.74 1216.74
   pix_data[191]     output    Metal5 1217.58 1217.58
   pix_data[208]     output    Metal3 1217.58 1217.58
   pix_data[168]     output    Metal3 1218.42 1218.42
   pix_data[187]     output    Metal5 1218.42 1218.42
   pix_data[183]     output    Metal3 1219.26 1219.26
   pix_data[190]     output    Metal5 1219.26 1219.26
   pix_data[214]     output    Metal5 1220.10 1220.10
   pix_data[218]     output    Metal3 1220.10 1220.10
   pix_data[181]     output    Metal5 1220.94 1220.94
   pix_data[201]     output    Metal3 1220.94 1220.94
   pix_data[221]     output    Metal3 1221.78 1221.78
   pix_data[235]     output    Metal5 1221.78 1221.78
   pix_data[240]     output    Metal3 1222.62 1222.62
   pix_data[244]     output    Metal5 1222.62 1222.62
   pix_data[228]     output    Metal3 1223.46 1223.46
   pix_tag[15]       output    Metal5 1223.46 1223.46
   pix_data[185]     output    Metal3 1224.30 1224.30
   pix_tag[17]       output    Metal5 1224.30 1224.30
   pix_ready         input     Metal3 1225.14 1225.14
   pix_valid         output    Metal5 1225.14 1225.14
   pix_tag[13]       output    Metal3 1225.98 1225.98
   pix_tag[19]       output    Metal5 1225.98 1225.98
   pix_data[230]     output    Metal5 1226.82 1226.82
   pix_tag[11]       output    Metal3 1226.82 1226.82
   pix_data[163]     output    Metal5 1227.66 1227.66
   pix_tag[10]       output    Metal3 1227.66 1227.66
   pix_tag[12]       output    Metal5 1228.50 1228.50
   pix_tag[9]        output    Metal3 1228.50 1228.50
   pix_tag[14]       output    Metal3 1229.34 1229.34
   pix_tag[16]       output    Metal5 1229.34 1229.34
   pix_tag[18]       output    Metal3 1230.18 1230.18
   pix_tag[8]        output    Metal5 1230.18 1230.18
   pix_data[164]     output    Metal5 1231.02 1231.02
   pix_data[239]     output    Metal3 1231.02 1231.02
   pix_data[155]     output    Metal5 1231.86 1231.86
   pix_data[198]     output    Metal3 1231.86 1231.86
   pix_data[145]     output    Metal3 1232.70 1232.70
   pix_data[159]     output    Metal5 1232.70 1232.70
   pix_data[150]     output    Metal5 1233.54 1233.54
   pix_data[158]     output    Metal3 1233.54 1233.54
   pix_data[136]     output    Metal3 1234.38 1234.38
   pix_data[165]     output    Metal5 1234.38 1234.38
   pix_data[144]     output    Metal3 1235.22 1235.22
   pix_data[156]     output    Metal5 1235.22 1235.22
   pix_data[146]     output    Metal5 1236.06 1236.06
   pix_data[184]     output    Metal3 1236.06 1236.06
   pix_data[189]     output    Metal5 1236.90 1236.90
   pix_data[250]     output    Metal3 1236.90 1236.90
   pix_data[135]     output    Metal3 1237.74 1237.74
   pix_data[238]     output    Metal5 1237.74 1237.74
   pix_data[137]     output    Metal5 1238.58 1238.58
   pix_data[222]     output    Metal3 1238.58 1238.58
   pix_data[174]     output    Metal5 1239.42 1239.42
   pix_data[233]     output    Metal3 1239.42 1239.42
   pix_data[149]     output    Metal5 1240.26 1240.26
   pix_data[157]     output    Metal3 1240.26 1240.26
   pix_data[178]     output    Metal3 1241.10 1241.10
   pix_data[197]     output    Metal5 1241.10 1241.10
   pix_data[152]     output    Metal3 1241.94 1241.94
   pix_data[162]     output    Metal5 1241.94 1241.94
   pix_data[142]     output    Metal3 1242.78 1242.78
   pix_data[194]     output    Metal5 1242.78 1242.78
   pix_data[160]     output    Metal5 1243.62 1243.62
   pix_data[169]     output    Metal3 1243.62 1243.62
   pix_data[143]     output    Metal5 1244.46 1244.46
   pix_data[203]     output    Metal3 1244.46 1244.46
   pix_data[167]     output    Metal5 1245.30 1245.30
   pix_data[246]     output    Metal3 1245.30 1245.30
   pix_data[207]     output    Metal5 1246.14 1246.14
   pix_data[213]     output    Metal3 1246.14 1246.14
   pix_data[175]     output    Metal5 1246.98 1246.98
   pix_data[217]     output    Metal3 1246.98 1246.98
   pix_data[211]     output    Metal5 1247.82 1247.82
   pix_data[255]     output    Metal3 1247.82 1247.82
   pix_data[166]     output    Metal5 1248.66 1248.66
   pix_data[232]     output    Metal3 1248.66 1248.66
   pix_data[139]     output    Metal5 1249.50 1249.50
   pix_data[245]     output    Metal3 1249.50 1249.50
   pix_data[147]     output    Metal5 1250.34 1250.34
   pix_data[202]     output    Metal3 1250.34 1250.34
   pix_data[141]     output    Metal5 1251.18 1251.18
   pix_data[161]     output    Metal3 1251.18 1251.18
   pix_data[153]     output    Metal5 1252.02 1252.02
   pix_data[179]     output    Metal3 1252.02 1252.02
   pix_data[173]     output    Metal3 1252.86 1252.86
   pix_data[220]     output    Metal5 1252.86 1252.86
   pix_data[148]     output    Metal3 1253.70 1253.70
   pix_data[209]     output    Metal5 1253.70 1253.70
   pix_data[134]     output    Metal3 1254.54 1254.54
   pix_data[177]     output    Metal5 1254.54 1254.54
   pix_data[241]     output    Metal5 1255.38 1255.38
   pix_data[247]     output    Metal3 1255.38 1255.38
   pix_data[130]     output    Metal3 1256.22 1256.22
   pix_data[223]     output    Metal5 1256.22 1256.22
   pix_data[133]     output    Metal3 1257.06 1257.06
   pix_data[252]     output    Metal5 1257.06 1257.06
   pix_data[171]     output    Metal3 1257.90 1257.90
   pix_data[176]     output    Metal5 1257.90 1257.90
   pix_data[182]     output    Metal5 1258.74 1258.74
   pix_data[254]     output    Metal3 1258.74 1258.74
   pix_data[132]     output    Metal5 1259.58 1259.58
   pix_data[212]     output    Metal3 1259.58 1259.58
   pix_data[128]     output    Metal3 1260.42 1260.42
   pix_data[204]     output    Metal5 1260.42 1260.42
   pix_data[140]     output    Metal5 1261.26 1261.26
   pix_data[151]     output    Metal3 1261.26 1261.26
   pix_data[129]     output    Metal3 1262.10 1262.10
   pix_data[205]     output    Metal5 1262.10 1262.10
   pix_data[138]     output    Metal5 1262.94 1262.94
   pix_data[248]     output    Metal3 1262.94 1262.94
   pix_data[131]     output    Metal3 1263.78 1263.78
   pix_data[253]     output    Metal5 1263.78 1263.78
   pix_data[243]     output    Metal3 1264.62 1264.62
   pix_data[249]     output    Metal5 1264.62 1264.62
   pix_data[242]     output    Metal5 1265.46 1265.46
   pix_data[251]     output    Metal3 1265.46 1265.46
   pix_data[103]     output    Metal5 1266.30 1266.30
   pix_data[74]      output    Metal3 1266.30 1266.30
   pix_data[24]      output    Metal3 1267.14 1267.14
   pix_data[58]      output    Metal5 1267.14 1267.14
   pix_data[17]      output    Metal5 1267.98 1267.98
   pix_data[82]      output    Metal3 1267.98 1267.98
   pix_data[30]      output    Metal3 1268.82 1268.82
   pix_data[44]      output    Metal5 1268.82 1268.82
   pix_data[36]      output    Metal5 1269.66 1269.66
   pix_data[97]      output    Metal3 1269.66 1269.66
   pix_data[68]      output    Metal5 1270.50 1270.50
   pix_data[96]      output    Metal3 1270.50 1270.50
   pix_data[28]      output    Metal5 1271.34 1271.34
   pix_data[6]       output    Metal3 1271.34 1271.34
   pix_data[50]      output    Metal3 1272.18 1272.18
   pix_data[70]      output    Metal5 1272.18 1272.18
   pix_data[14]      output    Metal5 1273.02 1273.02
   pix_data[32]      output    Metal3 1273.02 1273.02
   pix_data[41]      output    Metal5 1273.86 1273.86
   pix_data[63]      output    Metal3 1273.86 1273.86
   pix_data[108]     output    Metal5 1274.70 1274.70
   pix_data[73]      output    Metal3 1274.70 1274.70
   pix_data[12]      output    Metal3 1275.54 1275.54
   pix_data[21]      output    Metal5 1275.54 1275.54
   pix_data[101]     output    Metal3 1276.38 1276.38
   pix_data[34]      output    Metal5 1276.38 1276.38
   pix_data[0]       output    Metal3 1277.22 1277.22
   pix_data[100]     output    Metal5 1277.22 1277.22
   pix_data[37]      output    Metal3 1278.06 1278.06
   pix_data[79]      output    Metal5 1278.06 1278.06
   pix_data[26]      output    Metal3 1278.90 1278.90
   pix_data[9]       output    Metal5 1278.90 1278.90
   pix_data[25]      output    Metal3 1279.74 1279.74
   pix_data[98]      output    Metal5 1279.74 1279.74
   pix_data[109]     output    Metal5 1280.58 1280.58
   pix_data[16]      output    Metal3 1280.58 1280.58
   pix_data[10]      output    Metal5 1281.42 1281.42
   pix_data[66]      output    Metal3 1281.42 1281.42
   pix_data[122]     output    Metal5 1282.26 1282.26
   pix_data[20]      output    Metal3 1282.26 1282.26
   pix_data[31]      output    Metal3 1283.10 1283.10
   pix_data[78]      output    Metal5 1283.10 1283.10
   pix_data[1]       output    Metal3 1283.94 1283.94
   pix_data[59]      output    Metal5 1283.94 1283.94
   pix_data[13]      output    Metal3 1284.78 1284.78
   pix_data[2]       output    Metal5 1284.78 1284.78
   pix_data[23]      output    Metal3 1285.62 1285.62
   pix_data[43]      output    Metal5 1285.62 1285.62
   pix_data[116]     output    Metal3 1286.46 1286.46
   pix_data[42]      output    Metal5 1286.46 1286.46
   pix_data[33]      output    Metal5 1287.30 1287.30
   pix_data[5]       output    Metal3 1287.30 1287.30
   pix_data[110]     output    Metal3 1288.14 1288.14
   pix_data[71]      output    Metal5 1288.14 1288.14
   pix_data[121]     output    Metal5 1288.98 1288.98
   pix_data[29]      output    Metal3 1288.98 1288.98
   pix_data[102]     output    Metal3 1289.82 1289.82
   pix_data[38]      output    Metal5 1289.82 1289.82
   pix_data[15]      output    Metal3 1290.66 1290.66
   pix_data[8]       output    Metal5 1290.66 1290.66
   pix_data[22]      output    Metal3 1291.50 1291.50
   pix_data[47]      output    Metal5 1291.50 1291.50
   pix_data[11]      output    Metal5 1292.34 1292.34
   pix_data[124]     output    Metal3 1292.34 1292.34
   pix_data[64]      output    Metal5 1293.18 1293.18
   pix_data[86]      output    Metal3 1293.18 1293.18
   pix_data[65]      output    Metal3 1294.02 1294.02
   pix_data[7]       output    Metal5 1294.02 1294.02
   pix_data[75]      output    Metal5 1294.86 1294.86
   pix_data[95]      output    Metal3 1294.86 1294.86
   pix_data[106]     output    Metal3 1295.70 1295.70
   pix_data[87]      output    Metal5 1295.70 1295.70
   pix_data[18]      output    Metal5 1296.54 1296.54
   pix_data[35]      output    Metal3 1296.54 1296.54
   pix_data[119]     output    Metal5 1297.38 1297.38
   pix_data[60]      output    Metal3 1297.38 1297.38
   pix_data[120]     output    Metal5 1298.22 1298.22
   pix_data[4]       output    Metal3 1298.22 1298.22
   pix_data[62]      output    Metal5 1299.06 1299.06
   pix_data[69]      output    Metal3 1299.06 1299.06
   pix_data[46]      output    Metal5 1299.90 1299.90
   pix_data[99]      output    Metal3 1299.90 1299.90
   pix_data[27]      output    Metal5 1300.74 1300.74
   pix_data[93]      output    Metal3 1300.74 1300.74
   pix_data[127]     output    Metal3 1301.58 1301.58
   pix_data[53]      output    Metal5 1301.58 1301.58
   pix_data[112]     output    Metal5 1302.42 1302.42
   pix_data[52]      output    Metal3 1302.42 1302.42
   pix_data[55]      output    Metal5 1303.26 1303.26
   pix_data[72]      output    Metal3 1303.26 1303.26
   pix_data[39]      output    Metal3 1304.10 1304.10
   pix_data[92]      output    Metal5 1304.10 1304.10
   pix_data[67]      output    Metal3 1304.94 1304.94
   pix_data[84]      output    Metal5 1304.94 1304.94
   pix_data[19]      output    Metal3 1305.78 1305.78
   pix_data[76]      output    Metal5 1305.78 1305.78
   pix_data[48]      output    Metal5 1306.62 1306.62
   pix_data[91]      output    Metal3 1306.62 1306.62
   pix_data[115]     output    Metal5 1307.46 1307.46
   pix_data[56]      output    Metal3 1307.46 1307.46
   pix_data[61]      output    Metal3 1308.30 1308.30
   pix_data[80]      output    Metal5 1308.30 1308.30
   pix_data[49]      output    Metal5 1309.14 1309.14
   pix_data[51]      output    Metal3 1309.14 1309.14
   pix_data[104]     output    Metal5 1309.98 1309.98
   pix_data[114]     output    Metal3 1309.98 1309.98
   pix_data[3]       output    Metal5 1310.82 1310.82
   pix_data[85]      output    Metal3 1310.82 1310.82
   pix_data[118]     output    Metal3 1311.66 1311.66
   pix_data[89]      output    Metal5 1311.66 1311.66
   pix_data[126]     output    Metal5 1312.50 1312.50
   pix_data[40]      output    Metal3 1312.50 1312.50
   pix_data[105]     output    Metal3 1313.34 1313.34
   pix_data[77]      output    Metal5 1313.34 1313.34
   pix_data[57]      output    Metal3 1314.18 1314.18
   pix_data[83]      output    Metal5 1314.18 1314.18
   pix_data[113]     output    Metal5 1315.02 1315.02
   pix_data[54]      output    Metal3 1315.02 1315.02
   pix_data[111]     output    Metal3 1315.86 1315.86
   pix_data[94]      output    Metal5 1315.86 1315.86
   pix_data[107]     output    Metal3 1316.70 1316.70
   pix_data[90]      output    Metal5 1316.70 1316.70
   pix_data[45]      output    Metal3 1317.54 1317.54
   pix_data[88]      output    Metal5 1317.54 1317.54
   pix_data[123]     output    Metal3 1318.38 1318.38
   pix_data[81]      output    Metal5 1318.38 1318.38
   pix_data[117]     output    Metal5 1319.22 1319.22
   pix_data[125]     output    Metal3 1319.22 1319.22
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

The read-back on the layout of commit 893867b gave the results below. Each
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
   core_clk to pix_valid         2.76 ns slow, 1.10 ns fast
   fabric_clk to m_axi_arvalid   2.30 ns slow, 0.94 ns fast
   Ports with timing             146 of 153 inputs and 319 of 344 outputs, the others
                                 held, unread or tied
   Parasitics with netlist       58,928 nets, none annotated in part
   func at slow                  setup slack 0.236 ns, hold slack 0.346 ns
   func at fast                  setup slack 2.742 ns, hold slack 0.116 ns
   shift at slow                 setup slack 1.060 ns, hold slack 0.346 ns
   ============================= =======================================================

These slacks come from the views and the router's extraction. The sign-off
command extracts the layout again with another engine and gave 0.171 ns of
setup slack and 0.096 ns of hold slack on the same layout. LVS with
``window_fetch.pwr.v`` has not been run.
