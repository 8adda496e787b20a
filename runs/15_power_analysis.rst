..
   ==========================================================================
   15_power_analysis.rst : where the workload power of release 1.1 goes
   ==========================================================================

==============================================================
Run 15: where the workload power of release 1.1 goes
==============================================================

1 Run
=====

The sign-off of release 1.1 (run 14, a fresh clone of c14a890) gives 58.3 mW
on the sustained workload at 115 MHz at the typical corner. The limit of
release 1.2 is 50 mW. This run reads that figure back from the sign-off's
own files, without a new layout or simulation, and finds which parts of the
power the workload's traffic fixes and which parts can be recovered.

``scripts/power_analysis.py`` read the following files of run 14:

* the power table of every instance (internal, switching and leakage power),
  which the sign-off wrote from the typical SPEF and the workload's activity;
* the workload's activity, toggles per second and duty of every pin, from
  the testbench run without cell delays, so glitch power is not included;
* the sign-off's figures (``power_mw`` and its groups by kind);
* the routed DEF (placement, net connections and routed clock wires) and
  the typical SPEF (wire capacitance of each clock net);
* the typical Liberty of the cells and of the three SRAM macros, for the
  energy of each access state at the SRAMs' clock pins;
* the RTL, which names the register that takes each SRAM read and explains
  why each register group is clocked.

The clock network is traced in the DEF from the two clock ports through
buffers, inverters and clock gates, and levels are counted from the port.
Every register of the power table is reached from a clock port. Each kind's
total, the internal and switching totals and the whole total agree with the
sign-off's figures to 0.0001 mW. The setup slack of the repair buffers was
timed with ``sta`` in 38 s (``scripts/repair_slack.tcl``: slow Liberty,
routed netlist, slow SPEF and the flow constraints), whose worst slack of
0.342 ns equals the sign-off's.

The script stops with an error on a missing file, an unparsed line, a cell
without Liberty, a clock net without routing or capacitance, or a total that
differs from the sign-off. It was seen to refuse a copy of the power table
with one power field replaced by text, the same folder without its power
table, and a run without the Liberty of the queue's macro.

2 Where the power goes
======================

A first estimate from the sign-off's groups is confirmed below with two
corrections (figures from this run, 58.3 mW in all).

.. table:: First estimate against run 15

   =================================== =================== ================================
   Item                                First estimate      Run 15
   =================================== =================== ================================
   Macros                              26.4 mW             26.35 mW
   Flip-flops                          16.0 mW             15.99 mW
   Clock network                       10.1 mW             10.14 mW, 3,157 cells
   Combinational                       5.8 mW              5.84 mW
   Leakage                             0.02 mW             0.018 mW
   Return SRAMs, each                  6.3 mW              6.31 mW
   Window banks, each                  1.6 to 2.8 mW       1.59 to 2.80 mW
   Flip-flops over 1 uW                about 4,000         4,466
   Clock tree cells at the top level   about 2,800, 9.4 mW 2,827, 9.47 mW
   sg13g2_buf_16 in the tree           630, 5.8 mW         630, 5.82 mW
   Spread gate behind the tree choice  east column, 800    none in the east column
                                       by 650 um
   =================================== =================== ================================

The clock network's 3,157 cells are the 2,827 tree cells at the top level
and the 330 clock gates with their wrappers inside the units. Of the
combinational power, 4.04 mW is in the 11,941 buffers and delay cells that
repair added.

The sign-off reads the SRAMs' access energy with the enable duties taken as
independent. In the window banks the read enable is the complement of the
write enable, and the write enable is high only with the bank enable
(``advance_ctrl`` drives ``bank_we`` from the write grant, which is part of
``bank_en``). Each enabled cycle is therefore one read or one write, and
with those states the six banks draw 14.41 mW at their clock pins against
the sign-off's 12.32 mW. The chip will draw about 2.1 mW more than the
sign-off figure. The limit is judged on the sign-off's figure, so this does
not change the gap to 50 mW, but it is a margin that the figure hides.

3 Power fixed by the traffic
============================

Every SRAM access of the workload is used. Each read of a window bank is
taken by its capture register one cycle later (the clock gate enable of
``g_capture[b].u_data`` equals the read rate), each return-buffer read fills
one prefetch word of its ring, and each queue read lands in the head word.
The return SRAMs write 102.4 million beats a second on the fabric clock and
read the same number on the core clock, which is the 118,341 AXI beats of
the workload written once and read once. The window banks take 64 loader
writes a macroblock each, which is the duty of their write enables (0.173 of
the cycles for list 0 over 360 macroblocks, 0.116 for list 1 over 240). The
26.35 mW of the macros, as the sign-off counts it, is therefore fixed by the
traffic. The AXI write-data register (64 flip-flops, 0.59 mW on the fabric
clock) carries a beat in 77% of the cycles and leaves little to gain.

The run did not establish whether every pixel of a captured bank word
reaches the output. A luma read takes an even and an odd segment, and the
share of segments that the aligner discards was not traced.

4 Registers clocked without need
================================

Of the 12,578 flip-flops, 1,987 are clocked in at least half of the cycles
and draw 9.28 mW, and the other 10,591 draw 6.71 mW. The large groups are of
three kinds, listed in the register table of section 7.

* Registers behind a gate that is open in most cycles. ``u_pixel_output``
  loads ``u_pix_data`` (256 flip-flops, 1.24 mW) and ``pix_tag`` whenever the
  output is free (``~pix_valid | pix_ready``, 96.7% of the cycles), though a
  new beat is taken in only 24.7% of them (32,832 transfers in 132,904
  cycles). The fallback stages are open in 86% of the cycles and change in
  under 1%.
* Registers with an enable that synthesis built as a multiplexer
  (``$_DFFE_*``), clocked in every cycle though their value changes rarely:
  ``u_lookahead.desc``, ``rect`` and ``rect_word`` (250 flip-flops, 1.04
  mW), the AXI master's error flags (80, 0.45 mW), the advance controllers'
  ``table_left`` and ``bank_pair`` (154, 0.61 mW), and many small counters.
* Registers loaded in every cycle by design: ``u_lookahead.queue_output``
  takes the queue macro's output on every edge (64 flip-flops, 0.26 mW),
  though a read lands in 2.3% of the cycles.

The 115 spare flip-flops sit on ungated leaves and draw 0.57 mW with their
data tied.

Each sink taken off an ungated leaf also saves its share of the leaf
buffers, 1.60 uW on average (2.62 mW over 1,640 sinks on 255 ungated
leaves).

5 The clock tree
================

The clock network draws 10.14 mW, of which only 1.97 mW is in the 2,420
buffers and inverters behind the clock gates. The 407 buffers ahead of the
gates draw 7.49 mW and the 330 gates 0.67 mW. Those buffers toggle in every
cycle and serve 1,640 ungated sinks and the 330 gates' clock pins. Among
them, 152 are ``sg13g2_buf_16`` and draw 4.88 mW. At full rate a
``sg13g2_buf_16`` of the tree spends 73.1 fJ of internal energy a toggle
against 18.6 fJ for a ``sg13g2_buf_4``, while the switching energy of the
net it drives is the same. The other 478 ``sg13g2_buf_16`` stand behind
gates and draw 0.95 mW. Every leaf holds at most 8 sinks, as
``-sink_clustering_size 8`` asks, and 856 of the 1,926 leaves hold exactly
8. The clock nets are 534 mm long with 63.1 pF of wire, and 418 mm and
50.0 pF of that lie behind the core clock's gates, where they toggle only
when the gate is open.

The flow's settings explain ``-sink_clustering_size 8``, clusters up to
300 um and ``-tree_buf sg13g2_buf_16`` by a gate of the east bank column
whose registers spread over 800 by 650 um. The routed DEF of release 1.1
does not confirm that cause. The widest gate in the east column is
``u_read_align_l1.u_issue`` at 248 by 911 um. The only gates near 800 by
650 um are the four entries of list 0's chroma write buffer
(``u_window_loader.g_list[0].u_list_loader.g_buffer[2]``) in the west
column, at 744 to 774 by 537 to 563 um. They are open in 4.3% of the cycles,
and their branches draw 0.009 to 0.013 mW each. The widest of all is
``u_read_align_l0.u_issue`` at 1,565 by 91 um, with 0.058 mW behind it.
The spread gate that costs power is ``u_pixel_output.u_pix_data`` (256
registers over 172 by 983 um in the east strip, open 96.7% of the cycles,
0.58 mW in the 44 buffers behind it). The power of the tree thus comes from
the ungated part, where the tree-wide choice of ``sg13g2_buf_16`` toggles in
every cycle, and not from the spread gates.

Repair added 11,941 data buffers and delay cells, which draw 4.04 mW. The
``rebuffer``, ``fanout`` and ``remap`` buffers lie on the worst paths
(0.342 ns at the slow corner), and the hold buffers and delay cells keep at
least 1.4 ns of setup slack. These are not a main lever.

6 Savings
=========

Release 1.2 needs 8.3 mW less than the 58.3 mW of release 1.1. The table
below gives the expected saving of each measure, computed from this run's
figures. The first, third and fourth rows are from the table of estimated
savings in section 7. The second is computed from the register and gate
tables (1.236 and 0.087 mW in the output flip-flops and 0.581 and 0.053 mW
in the buffers behind their two gates, loaded in 24.7% of the cycles
instead of 96.7%). The fifth takes the spares' 0.57 mW and their leaf share
of 115 times 1.60 uW.

.. table:: Expected saving of each measure, from run 15's figures

   ========================================= ============================== ===========
   Measure                                   Scope                          Saving
   ========================================= ============================== ===========
   Gates for registers that rarely change    1,321 flip-flops in 153 groups up to 6.7 mW
   Output registers loaded on a new beat     ``u_pix_data``, ``pix_tag``    1.46 mW
   Tree buffers sized by load                619 ``sg13g2_buf_16``          2.2 mW
   Registers placed with their gate          164 gates over 400 um          up to 1.0 mW
   Spares behind a gate held by a tie cell   115 flip-flops                 0.75 mW
   ========================================= ============================== ===========

The first row covers the groups clocked in most cycles whose Q toggles in
under 5% of the cycles, with loads taken at the Q toggle rate and 1.1 mW of
new gates counted against it. The second keeps the workload trace, because
``pix_data`` is seen only with ``pix_valid``. The third keeps the trunk
buffers and leaves each net's switching energy as it is, and the insertion
delay and skew must be checked again with the smaller buffers. The fourth
includes 0.58 mW behind ``u_pix_data``, which the second row shares. The
fifth keeps the spares usable by an ECO that changes the tie in metal.

The measures overlap: gating takes sinks off the ungated leaves whose
buffers the sizing also shrinks, and the fourth row shares the second's
gate. Counting the fourth row's overlap with the second once, they give 11.5 mW with
the first row at its bound and 8.2 mW with it at half, against the 8.3 mW
needed. The goal is within reach but not assured by these figures, because
the saving of gating is bounded from the Q toggle rate and not from the
enable rate, which the activity does not give for an enable built as a
multiplexer. Each measure must be followed by the sign-off's power check. The clock tree's insertion delay
and skew limits, which set the present buffer choice, were not checked
against a smaller buffer here.

7 Tables
========

The tables below are generated by ``scripts/power_analysis.py`` on run 14's
files, with the repair buffers' slack from ``scripts/repair_slack.tcl``.
``REL`` is the clone of c14a890 that run 14 built, and ``SRAM_LIB`` the
kit's SRAM Liberty folder. They are the exact output of::

   sta -no_splash -threads 4 -exit scripts/repair_slack.tcl
     (SLACK_LIBS: the slow Liberty of the cells and SRAMs, SLACK_NETLIST:
      $REL/build/signoff/window_fetch/layout/final.v, SLACK_SPEF: the slow
      SPEF of the same folder, SLACK_SDC: $REL/constraints/flow.sdc,
      SLACK_OUT: repair_slack.txt)
   python3 scripts/power_analysis.py $REL/build/signoff/window_fetch \
     $REL/build/final/window_fetch.def \
     $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
     $SRAM_LIB/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
     $SRAM_LIB/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
     $SRAM_LIB/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
     --slack repair_slack.txt

The same command with ``--summary`` prints, for comparing later runs with
this one, the tables by kind and by unit, the clock tree by size, the clock
nets and the first ten register groups, with the same figures. The full
report took 13 s.

.. table:: Power by kind, workload, typical corner

   ================== ====== ============ ================= ============= ===============
   Kind               Cells  Dynamic (mW) With leakage (mW) Sign-off (mW) Difference (mW)
   ================== ====== ============ ================= ============= ===============
   macros             9      26.349       26.352            26.352        +0.0000
   flip-flops         12,578 15.982       15.990            15.990        +0.0000
   clock network      3,157  10.138       10.140            10.140        +0.0000
   combinational      42,670 5.834        5.839             5.839         +0.0000
   leakage, all cells        0.018        0.018             0.018         +0.0000
   total              58,414 58.321       58.321            58.321        +0.0000
   ================== ====== ============ ================= ============= ===============

.. table:: Power by unit (top-level instance), mW with leakage; fill and antenna cells, 0.000 mW, left out

   ==================== ====== ====== ========== ============= ============= ======
   Unit                 Cells  Macros Flip-flops Clock network Combinational Total
   ==================== ====== ====== ========== ============= ============= ======
   u_return_buffer      8,028  12.620 4.046      0.298         0.227         17.191
   (top) clock tree     2,827  0.000  0.000      9.465         0.000         9.465
   (top) repair buffers 11,941 0.000  0.000      0.000         4.039         4.039
   u_window_loader      3,585  0.000  3.013      0.054         0.466         3.533
   u_bank_l0_even       368    2.795  0.000      0.000         0.036         2.831
   u_bank_l0_odd        367    2.791  0.000      0.000         0.032         2.823
   u_bank_l0_chroma     456    2.247  0.000      0.000         0.044         2.291
   u_read_align_l0      5,992  0.000  1.603      0.071         0.376         2.050
   u_bank_l1_even       367    1.971  0.000      0.000         0.024         1.995
   u_bank_l1_odd        367    1.965  0.000      0.000         0.017         1.982
   u_pixel_output       2,824  0.000  1.615      0.044         0.163         1.821
   u_bank_l1_chroma     453    1.586  0.000      0.000         0.026         1.612
   u_lookahead          1,602  0.000  1.514      0.004         0.030         1.548
   u_read_align_l1      6,061  0.000  1.167      0.065         0.211         1.443
   u_fallback_fetch     4,385  0.000  0.815      0.094         0.043         0.952
   u_advance_l0         1,770  0.000  0.747      0.002         0.007         0.756
   u_advance_l1         1,767  0.000  0.733      0.002         0.005         0.740
   (top) spare cells    1,603  0.000  0.569      0.000         0.000         0.569
   u_queue              223    0.377  0.000      0.000         0.000         0.377
   u_cmd_intake         308    0.000  0.111      0.004         0.011         0.126
   (top) other          2,166  0.000  0.000      0.000         0.081         0.081
   u_config_regs        950    0.000  0.036      0.036         0.000         0.073
   u_fabric_reset_sync  2      0.000  0.012      0.000         0.000         0.012
   u_core_reset_sync    2      0.000  0.010      0.000         0.000         0.010
   total                58,414 26.352 15.990     10.140        5.839         58.321
   ==================== ====== ====== ========== ============= ============= ======

.. table:: SRAM accesses and power, workload (energy per access from the Liberty's clock pin, pJ)

   ============================= ==== ======== ======== =========== ============ ==================================== ==========================
   SRAM                          Port MEN duty WEN duty Reads (M/s) Writes (M/s) Energy (pJ)                          Power from the states (mW)
   ============================= ==== ======== ======== =========== ============ ==================================== ==========================
   u_bank_l0_chroma              A    0.281    0.173    12.32       19.94        read 68.9, write 80.0                2.474
   u_bank_l0_chroma              all                                             instance 2.247, sign-off model 2.066 2.474
   u_bank_l0_even                A    0.353    0.173    20.68       19.94        read 68.9, write 80.0                3.046
   u_bank_l0_even                all                                             instance 2.795, sign-off model 2.584 3.046
   u_bank_l0_odd                 A    0.352    0.173    20.58       19.94        read 68.9, write 80.0                3.039
   u_bank_l0_odd                 all                                             instance 2.791, sign-off model 2.577 3.039
   u_bank_l1_chroma              A    0.190    0.116    8.52        13.29        read 68.9, write 80.0                1.684
   u_bank_l1_chroma              all                                             instance 1.586, sign-off model 1.450 1.684
   u_bank_l1_even                A    0.241    0.116    14.37       13.29        read 68.9, write 80.0                2.084
   u_bank_l1_even                all                                             instance 1.971, sign-off model 1.822 2.084
   u_bank_l1_odd                 A    0.240    0.116    14.29       13.29        read 68.9, write 80.0                2.079
   u_bank_l1_odd                 all                                             instance 1.965, sign-off model 1.817 2.079
   u_queue                       A    0.047    0.023    2.70        2.70         read 49.6, write 63.4                0.339
   u_queue                       all                                             instance 0.377, sign-off model 0.302 0.339
   u_return_buffer.u_return_high A    0.770    1.000    0.00        102.39       write 33.4                           3.440
   u_return_buffer.u_return_high B    0.890    0.000    102.39      0.00         read 26.0                            2.667
   u_return_buffer.u_return_high all                                             instance 6.312, sign-off model 6.107 6.107
   u_return_buffer.u_return_low  A    0.770    1.000    0.00        102.39       write 33.4                           3.440
   u_return_buffer.u_return_low  B    0.890    0.000    102.39      0.00         read 26.0                            2.667
   u_return_buffer.u_return_low  all                                             instance 6.308, sign-off model 6.107 6.107
   ============================= ==== ======== ======== =========== ============ ==================================== ==========================

.. table:: SRAM reads against the register that takes their data

   ============================= =========== =========== ====== =======================================
   SRAM                          Reads (M/s) Loads (M/s) Used   Register loaded
   ============================= =========== =========== ====== =======================================
   u_bank_l0_chroma              12.32       12.32       100.0% u_read_align_l0.g_capture[2].u_data
   u_bank_l0_even                20.68       20.68       100.0% u_read_align_l0.g_capture[0].u_data
   u_bank_l0_odd                 20.58       20.58       100.0% u_read_align_l0.g_capture[1].u_data
   u_bank_l1_chroma              8.52        8.52        100.0% u_read_align_l1.g_capture[2].u_data
   u_bank_l1_even                14.37       14.37       100.0% u_read_align_l1.g_capture[0].u_data
   u_bank_l1_odd                 14.29       14.29       100.0% u_read_align_l1.g_capture[1].u_data
   u_queue                       2.70        2.70        100.0% u_lookahead.u_head_word (read_landed)
   u_return_buffer.u_return_high 102.39      102.39      100.0% u_return_buffer prefetch words, 6 gates
   u_return_buffer.u_return_low  102.39      102.39      100.0% u_return_buffer prefetch words, 6 gates
   ============================= =========== =========== ====== =======================================

.. table:: Flip-flops clocked in at least half of the cycles, by group (rates per cycle of their clock); 4,466 flip-flops draw over 1 uW

   ================================================================== ===== ========== =========== ======= ========= ========= ==========================
   Register group                                                     Flops Power (mW) Kind        Clocked D toggles Q toggles Why clocked
   ================================================================== ===== ========== =========== ======= ========= ========= ==========================
   u_pixel_output.u_pix_data.q[]                                      256   1.236      _DFF_P_     0.97    0.105     0.102     gate enabled 97% of cycles
   u_return_buffer.u_axi_master.write_data_q[]                        64    0.594      _DFF_P_     1.00    0.499     0.499     loaded every cycle
   spare_*_sdfrbpq                                                    115   0.569      spare       1.00    0.000     0.000     spare, on an ungated leaf
   u_lookahead.desc[]                                                 136   0.564      _DFFE_PP0P_ 1.00    0.002     0.002     enable as multiplexer
   u_return_buffer.u_axi_master.gen_status[].error_flag_q[]           80    0.454      _DFFE_PP_   1.00    0.000     0.000     enable as multiplexer
   u_lookahead.queue_output[]                                         64    0.262      _DFF_P_     1.00    0.006     0.006     loaded every cycle
   u_lookahead.rect[]                                                 58    0.242      _DFFE_PP0P_ 1.00    0.006     0.006     enable as multiplexer
   u_lookahead.rect_word[]                                            56    0.229      _DFFE_PP0P_ 1.00    0.006     0.006     enable as multiplexer
   u_advance_l1.table_left[][]                                        56    0.222      _DFFE_PP0P_ 1.00    0.000     0.000     enable as multiplexer
   u_advance_l0.table_left[][]                                        56    0.218      _DFFE_PP0P_ 1.00    0.000     0.000     enable as multiplexer
   u_fallback_fetch.u_stage2.q[]                                      55    0.218      _DFF_P_     0.86    0.003     0.002     gate enabled 86% of cycles
   u_fallback_fetch.stage3[]                                          34    0.145      _DFFE_PP_   1.00    0.004     0.004     enable as multiplexer
   u_return_buffer.reserved_q[][]                                     21    0.110      _DFF_PP0_   1.00    0.132     0.132     loaded every cycle
   u_return_buffer.slot_q[][]                                         21    0.096      _DFFE_PN0P_ 1.00    0.084     0.084     enable as multiplexer
   u_fallback_fetch.u_stage1.q[]                                      27    0.093      _DFF_P_     0.86    0.004     0.004     gate enabled 86% of cycles
   u_advance_l0.bank_beats[][]                                        21    0.087      _DFFE_PP0P_ 1.00    0.049     0.049     enable as multiplexer
   u_advance_l1.bank_beats[][]                                        21    0.087      _DFFE_PP0P_ 1.00    0.033     0.033     enable as multiplexer
   u_pixel_output.pix_tag[]                                           20    0.087      _DFF_PP0_   0.97    0.041     0.040     gate enabled 97% of cycles
   u_advance_l1.bank_pair[][]                                         21    0.083      _DFFE_PP0P_ 1.00    0.000     0.000     enable as multiplexer
   u_advance_l0.bank_pair[][]                                         21    0.083      _DFFE_PP0P_ 1.00    0.000     0.000     enable as multiplexer
   u_return_buffer.gen_record[].u_record.count_q[]                    15    0.083      _DFF_PP0_   1.00    0.121     0.121     loaded every cycle
   u_window_loader.g_list[].u_list_loader.multiplier[]                16    0.078      _DFFE_PP0P_ 1.00    0.000     0.000     enable as multiplexer
   u_window_loader.g_list[].u_list_loader.g_buffer[].u_buffer.count[] 14    0.077      _DFF_PP0_   1.00    0.120     0.120     loaded every cycle
   u_return_buffer.gen_record[].u_record.pass_left_q[]                15    0.075      _DFFE_PP0P_ 1.00    0.000     0.000     enable as multiplexer
   u_return_buffer.u_axi_master.completed_binary_q[][]                15    0.070      _DFFE_PP0P_ 1.00    0.025     0.025     enable as multiplexer
   191 other groups                                                   709   3.219
   all clocked in most cycles                                         1987  9.281
   ================================================================== ===== ========== =========== ======= ========= ========= ==========================

.. table:: Clock tree cells by size and by level from the clock port

   ============== ===== ========== ============ ================ == == == == == == == == === === === === ====
   Cell           Count Power (mW) Behind gates Their power (mW) L1 L2 L3 L4 L5 L6 L7 L8 L9  L10 L11 L12 L13
   ============== ===== ========== ============ ================ == == == == == == == == === === === === ====
   sg13g2_buf_1   7     0.015      2            0.001                                            1   6
   sg13g2_buf_16  630   5.822      478          0.947            2  2  2  2  2  4  14 26 43  38  149 346
   sg13g2_buf_2   105   0.703      14           0.010                                        24  19  62
   sg13g2_buf_4   333   1.544      200          0.094                                        9   32  292
   sg13g2_buf_8   38    0.483      12           0.022                                        10  6   22
   sg13g2_inv_1   138   0.024      138          0.024                                    4   37  31  25  41
   sg13g2_inv_16  2     0.001      2            0.001                                        1           1
   sg13g2_inv_2   430   0.126      430          0.126                                    6   29  119 33  243
   sg13g2_inv_4   1104  0.688      1104         0.688                                 1  1   8   43  32  1019
   sg13g2_inv_8   40    0.061      40           0.061                                        3       7   30
   sg13g2_slgcp_1 330   0.674      0            0.000                              1  11 81  181 48  8
   total          3157  10.140     2420         1.972            2  2  2  2  2  4  15 38 135 340 448 833 1334
   ============== ===== ========== ============ ================ == == == == == == == == === === === === ====

.. table:: Clock nets, routed length from the DEF and wire capacitance from the typical SPEF

   ========== ================== ==== ========= ================
   Clock      Part               Nets Wire (um) Capacitance (pF)
   ========== ================== ==== ========= ================
   core_clk   ahead of the gates 337  96,447    11.09
   core_clk   behind the gates   2592 418,274   49.96
   fabric_clk ahead of the gates 72   13,207    1.32
   fabric_clk behind the gates   158  6,561     0.76
   both       all                3159 534,489   63.13
   ========== ================== ==== ========= ================

.. table:: Sinks (register and SRAM clock pins) per leaf buffer or inverter

   ============================ ======
   Sinks                        Leaves
   ============================ ======
   1                            35
   2                            49
   3                            80
   4                            190
   5                            172
   6                            196
   7                            348
   8                            856
   9 or more                    0
   leaf buffers                 1926
   gates driving sinks directly 36
   ============================ ======

.. table:: Clock gates by spread of their registers (bounding box of the sinks behind each gate)

   =============================================================================== ===== ========== =========== ============ =========== ============== ================
   Gate (gated register or gate wrapper)                                           Sinks Box (um)   Box corner  Gate at      Enable duty Buffers behind Their power (mW)
   =============================================================================== ===== ========== =========== ============ =========== ============== ================
   u_read_align_l0.u_issue                                                         65    1565 x 91  (401, 242)  (1081, 295)  0.305       15             0.058
   u_window_loader.g_list[0].u_list_loader.g_buffer[2].u_buffer.g_entry[2].u_entry 73    774 x 552  (298, 355)  (640, 816)   0.043       17             0.009
   u_window_loader.g_list[0].u_list_loader.g_buffer[2].u_buffer.g_entry[3].u_entry 73    749 x 563  (312, 359)  (652, 824)   0.043       16             0.009
   u_window_loader.g_list[0].u_list_loader.g_buffer[2].u_buffer.g_entry[0].u_entry 73    761 x 541  (294, 340)  (608, 813)   0.043       22             0.013
   u_window_loader.g_list[0].u_list_loader.g_buffer[2].u_buffer.g_entry[1].u_entry 73    744 x 537  (306, 355)  (631, 813)   0.043       16             0.008
   u_read_align_l0.g_capture[2].u_data                                             64    784 x 442  (354, 382)  (850, 813)   0.107       19             0.030
   u_read_align_l0.g_queue[0].u_entry                                              58    1104 x 121 (685, 234)  (1163, 287)  0.002       13             0.000
   u_read_align_l0.g_queue[2].u_entry                                              58    1086 x 113 (707, 242)  (1164, 299)  0.002       15             0.000
   u_read_align_l0.g_queue[1].u_entry                                              58    1069 x 117 (684, 234)  (1087, 242)  0.002       14             0.000
   u_pixel_output.u_skid                                                           276   168 x 994  (2429, 525) (2468, 1009) 0.014       43             0.008
   u_read_align_l1.u_issue                                                         65    248 x 911  (1605, 325) (1671, 1077) 0.211       19             0.061
   u_read_align_l0.g_queue[3].u_entry                                              58    1031 x 125 (707, 242)  (1062, 246)  0.002       14             0.000
   u_pixel_output.u_pix_data                                                       256   172 x 983  (2431, 525) (2472, 1005) 0.967       44             0.581
   u_read_align_l0.g_queue[7].u_entry                                              58    1038 x 113 (696, 246)  (1150, 306)  0.002       13             0.000
   u_read_align_l0.g_queue[4].u_entry                                              58    1044 x 102 (672, 242)  (1151, 287)  0.002       13             0.000
   164 gates over 400 um (half perimeter)                                          9118                                                  1980           1.822
   all 330 gates                                                                   10949                                                 2420           1.972
   =============================================================================== ===== ========== =========== ============ =========== ============== ================

.. table:: Data buffers and delay cells added by repair

   ========== ================== ===== ========== ============================
   Name       Cells              Count Power (mW) Worst setup slack, slow (ns)
   ========== ================== ===== ========== ============================
   load_slew* buffer or inverter 2441  1.279      0.809
   rebuffer*  buffer or inverter 2362  0.696      0.342
   max_cap*   buffer or inverter 368   0.475      0.519
   hold*      delay cell         1101  0.468      2.135
   fanout*    buffer or inverter 2136  0.383      0.342
   output*    buffer or inverter 319   0.312      0.382
   hold*      buffer or inverter 2632  0.158      1.435
   input*     buffer or inverter 124   0.140      1.260
   load_slew* delay cell         26    0.063      1.608
   remap*     buffer or inverter 411   0.058      0.342
   input*     delay cell         21    0.008      4.068
   total                         11941 4.039
   ========== ================== ===== ========== ============================

.. table:: Estimated savings of each measure, workload at 115 MHz (the measures overlap, so they do not add exactly)

   =========================================================================================================================================== ======================= =========== =======================================
   Measure                                                                                                                                     Scope                   Saving (mW) Made of
   =========================================================================================================================================== ======================= =========== =======================================
   Ungated leaf buffers, per sink                                                                                                              255 leaves, 1,640 sinks 1.60 uW     2.618 in all
   Gate 153 register groups clocked in most cycles whose Q toggles in under 5% of cycles (loads taken at the Q toggle rate, so an upper bound) 1,321 flip-flops        6.715       own 5.602, tree 2.164, new gates -1.051
   Tree buffers sg13g2_buf_16 as sg13g2_buf_4, trunks kept (internal 73.1 and 18.6 fJ a toggle)                                                619 buffers             2.216       switching of the nets unchanged
   Registers of the 164 gates over 400 um placed together, one sg13g2_inv_4 leaf per 8                                                         164 gates               0.988       buffers behind the gates only
   =========================================================================================================================================== ======================= =========== =======================================

