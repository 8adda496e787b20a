..
   ==========================================================================
   18_worst_paths.rst : the worst setup paths before and after the spares
   ==========================================================================

==========================================================
Run 18: the worst setup paths before and after the spares
==========================================================

1 Run
=====

From release 1.0 (6f57fcf, run 10) to release 1.1 (c14a890, run 14) the
sign-off's worst setup slack at the slow corner fell from 0.471 ns to
0.342 ns, and neither record named the paths. Release 1.0 kept no timing
report, only its routed DEF and the sign-off's figures.

``make worst_paths`` (``scripts/worst_paths.tcl``) times a routed DEF at the
slow corner with the functional constraints, after extraction with the
platform's RC rules (``rcx_patterns.rules``), and lists the worst setup path
of each of the five worst endpoints. For each path it gives the clock
arrival at the launch and capture pins, the data delay split into cell and
wire delay, the three slowest cells with the wire and pin load that each
drives, every net whose wire delay exceeds 0.1 ns, the distance from cell
to cell along the path, and the number of spare cells (``spare_*``) within
10 um of the box spanned by each driver and load. Stages are the cells
after the launch register. The same report is given for the paths listed
in ``runs/18_followed_paths.txt``, so that one path can be followed through
the three layouts. The outputs quoted below are committed in
``runs/18_worst_paths/``.

The three layouts were read as follows.

.. table:: Layouts timed

   ====================== ================================ =====================================
   Layout                 Source                           Parasitics
   ====================== ================================ =====================================
   Release 1.0            routed DEF of run 10 (6f57fcf)   platform rules
   Release 1.1            routed DEF of run 14 (c14a890)   platform rules, and the sign-off's
                                                           slow SPEF of run 14
   Release 1.2, working   working layout, copied when the  platform rules
                          main line stood at 4deca45
   ====================== ================================ =====================================

The release 1.2 layout is not final. Its files are dated before 4deca45
was committed, and they are the layout of run 17's second round: the
worst clock gate enable found here (0.664 ns, path 2 of section 2.3) is
the figure that run 17 gives.

2 Worst paths
=============

Every slack below is in ns at the slow corner, timed on the platform's
rules unless stated. The time of a bank path goes mostly into the
macro's read (about 6.8 ns of the 8.695 ns period), so the column gives the
buffer after it and the clock arrivals.

2.1 Release 1.0
---------------

The five worst paths of release 1.0 all run from the list 1 luma banks to
their capture registers in the read aligner.

.. table:: Release 1.0, worst five

   === ================================ ===================================== ====== ======= ==========================================
   No. Start                            End                                   Stages Slack   Where the time goes
   === ================================ ===================================== ====== ======= ==========================================
   1   ``u_bank_l1_odd`` A_DOUT[7]      ``u_read_align_l1`` capture[1] q[7]   1      0.737   read 6.765, buf_2 0.422 into 145 fF
   2   ``u_bank_l1_even`` A_DOUT[2]     ``u_read_align_l1`` capture[0] q[2]   1      0.759   read 6.767, buf_2 0.393 into 131 fF
   3   ``u_bank_l1_even`` A_DOUT[3]     ``u_read_align_l1`` capture[0] q[3]   1      0.762   read 6.763, buf_2 0.393 into 132 fF
   4   ``u_bank_l1_even`` A_DOUT[0]     ``u_read_align_l1`` capture[0] q[0]   1      0.775   read 6.767, buf_2 0.380 into 126 fF
   5   ``u_bank_l1_odd`` A_DOUT[0]      ``u_read_align_l1`` capture[1] q[0]   1      0.789   read 6.779, buf_2 0.389 into 125 fF
   === ================================ ===================================== ====== ======= ==========================================

The banks' clock arrives at 2.002 to 2.004 ns and the capture registers'
at 1.888 to 1.911 ns. The worst path of the sign-off, from
``u_read_align_l0.phase_chroma`` to ``u_read_align_l0.u_issue.q[58]`` at
0.471 ns, has 0.922 ns here: 18 stages carrying 552 fF of wire, of which a
``sg13g2_nand4_1`` driving 78 fF takes 1.268 ns.

2.2 Release 1.1
---------------

In release 1.1 four of the five worst paths still leave the list 1 odd
bank, and one enters the fallback table's span register.

.. table:: Release 1.1, worst five

   === ====================================== ==================================== ====== ===== =======================================
   No. Start                                  End                                  Stages Slack Where the time goes
   === ====================================== ==================================== ====== ===== =======================================
   1   ``u_bank_l1_odd`` A_DOUT[46]           ``u_read_align_l1`` capture[1] q[46] 1      0.592 read 6.796, buf_2 0.435 into 147 fF
   2   ``u_bank_l1_odd`` A_DOUT[15]           ``u_read_align_l1`` capture[1] q[15] 1      0.620 read 6.762, buf_2 0.445 into 155 fF
   3   ``u_fallback_fetch.return_pointer[2]`` ``u_fallback_fetch.u_spans`` q[54]   39     0.639 cells 7.084, wires 0.036, a21oi_1 0.692
   4   ``u_bank_l1_odd`` A_DOUT[44]           ``u_read_align_l1`` capture[1] q[44] 1      0.654 read 6.806, buf_2 0.395 into 126 fF
   5   ``u_bank_l1_odd`` A_DOUT[6]            ``u_read_align_l1`` capture[1] q[6]  1      0.661 read 6.810, buf_2 0.390 into 124 fF
   === ====================================== ==================================== ====== ===== =======================================

Timed on the sign-off's own slow SPEF of run 14, the same script gives
0.342 ns, the sign-off's figure to the picosecond, and the same five paths
in the same order as the sign-off's ``setup.rpt``: two from
``u_config_regs.frame_w_mb[0]`` into the fallback table (0.342 and 0.391
ns), then bank paths to capture[1] q[46], q[15] and q[44] (0.519, 0.554 and
0.583 ns). The lines below are from that run::

   parasitics   /var/cache/window_fetch/rel11/build/signoff/window_fetch/parasitics/slow_1p08V_125C.spef
   worst slack max 0.342
   path 1   slack 0.342 ns   group core_clk
     start          u_config_regs.frame_w_mb[0]$_DFF_PP0_/Q
     end            u_fallback_fetch.u_spans.q[54]$_DFF_P_/D
     clock arrival  2.150 ns at launch, 1.938 ns at capture
     data delay     7.414 ns in 25 stages: cells 7.286 ns, wires 0.128 ns
     cell           0.760 ns  u_fallback_fetch._3498_ (sg13g2_a21oi_1), drives 64.0 fF of wire and 5.1 fF of pins over 469.1 um
     cell           0.752 ns  u_config_regs.frame_w_mb[0]$_DFF_PP0_ (sg13g2_sdfrbpq_2), drives 138.9 fF of wire and 23.6 fF of pins over 825.4 um
     cell           0.730 ns  fanout16254 (sg13g2_buf_1), drives 112.8 fF of wire and 16.4 fF of pins over 636.7 um

On the platform's rules the worst slack of release 1.1 is 0.592 ns, 0.250 ns
above the sign-off's, and the ``frame_w_mb[0]`` path has 0.742 ns. The
sign-off's extraction gives that path 12% more wire capacitance (465 fF
against 415 fF) and costs it 0.40 ns, while the bank paths, with about
150 fF of wire, lose only 0.07 ns. The two methods therefore rank the
paths differently. Release 1.0's sign-off path shows the same gap (0.922
ns here against 0.471 ns at sign-off, 0.45 ns), so the comparison between
releases below is made on the platform's rules throughout.

2.3 Release 1.2, working layout
-------------------------------

The working layout of release 1.2 (main line at 4deca45, not final) keeps
the bank paths at the top, with one path into a new clock gate enable of
the read aligner.

.. table:: Release 1.2 working layout, worst five

   === ================================ ===================================== ====== ======= ==========================================
   No. Start                            End                                   Stages Slack   Where the time goes
   === ================================ ===================================== ====== ======= ==========================================
   1   ``u_bank_l1_odd`` A_DOUT[26]     ``u_read_align_l1`` capture[1] q[26]  1      0.626   read 6.823, buf_8 into 224 fF, wire 0.178
                                                                                             over 735 um
   2   ``u_advance_l1.u_front.q[165]``  ``u_read_align_l1`` queue[1] gate     38     0.664   gate clock 1.416 against launch 2.562
                                        enable
   3   ``u_bank_l1_even`` A_DOUT[58]    ``u_read_align_l1`` capture[0] q[58]  1      0.684   read 6.771, buf_2 0.372 into 122 fF
   4   ``u_bank_l1_odd`` A_DOUT[28]     ``u_read_align_l1`` capture[1] q[28]  3      0.688   read 6.788, two rebuffers 0.224
   5   ``u_bank_l1_odd`` A_DOUT[51]     ``u_read_align_l1`` capture[1] q[51]  1      0.697   read 6.800, buf_2 0.388 into 121 fF
   === ================================ ===================================== ====== ======= ==========================================

The resized tree of run 16 moves every clock arrival later (2.362 to
2.364 ns at the banks, 2.090 to 2.209 ns at the capture registers). Path 2
ends at a gate enable added in release 1.2 (specification, section 8.2,
P3), and it is timed against the gate's own clock pin, which the clock
reaches 1.146 ns before the launch register. Path 1 is the only path of the three layouts with a net over
0.1 ns of wire delay (``net13179``, 0.178 ns).

2.4 Release 1.2
---------------

The routed base of release 1.2 (commit 5b790b8, run 19) was timed with the
sign-off's own slow SPEF of run 19 (``runs/18_worst_paths/release_1.2.txt``),
and its worst slack of 0.188 ns equals the sign-off's. The tree of release
1.2 leaves out the buffers of drive 1 and 2 (run 17, trial E4). All five
worst paths now run from the frame width register of the configuration
into the read aligner's queue, and four of them end at the enables of the
queue entries' clock gates, which release 1.1 already had.

.. table:: Release 1.2, worst five (sign-off's extraction)

   === ================================ ===================================== ====== ======= ==========================================
   No. Start                            End                                   Stages Slack   Where the time goes
   === ================================ ===================================== ====== ======= ==========================================
   1   ``u_config_regs.frame_w_mb[2]``  ``u_read_align_l0`` queue[6] gate     36     0.188   gate clock 1.372 against launch 2.273,
                                        enable                                                data 7.177 (cells 7.065)
   2   ``u_config_regs.frame_w_mb[2]``  ``u_read_align_l0`` queue[1] gate     36     0.205   gate clock 1.341 against launch 2.273
                                        enable
   3   ``u_config_regs.frame_w_mb[2]``  ``u_read_align_l0`` queue[7] gate     36     0.216   gate clock 1.372 against launch 2.273
                                        enable
   4   ``u_config_regs.frame_w_mb[2]``  ``u_read_align_l0`` queue[3] gate     38     0.233   gate clock 1.372 against launch 2.273
                                        enable
   5   ``u_config_regs.frame_w_mb[2]``  ``u_read_align_l0.queue_count[3]``    41     0.265   capture clock 2.016, data 7.635
   === ================================ ===================================== ====== ======= ==========================================

The gate enables are timed at the gates' own clock pins, which the clock
reaches 0.90 ns before the launching register, so these paths give up most
of a nanosecond that a register end would keep. With the larger, later
tree of release 1.2 (2.27 ns at the launch register against 2.09 ns in
release 1.1) and the first-stage buffers behind the gates now at least of
drive 4, the gates' clock pins stayed early while the registers' arrival
rose. The read aligner's queue became the worst end, and the bank paths of
releases 1.0 and 1.1 dropped below it.

3 Why the spares moved them
===========================

The table below follows the sign-off's worst path of each release and the
worst bank path through the three layouts, on the platform's rules.

.. table:: Followed paths (slack in ns)

   ======================================================= =========== =========== ===========
   Path                                                    Release 1.0 Release 1.1 1.2 working
   ======================================================= =========== =========== ===========
   ``phase_chroma`` to ``u_issue.q[58]`` (1.0 sign-off)    0.922       2.275       2.510
   ``frame_w_mb[0]`` to ``u_spans.q[54]`` (1.1 sign-off)   1.882       0.742       1.918
   Worst to ``u_spans.q[54]``                              1.225       0.639       1.212
   ``u_bank_l1_odd`` to capture[1] q[46]                   0.942       0.592       0.846
   ``u_bank_l1_odd`` to capture[1] q[7]                    0.737       0.853       0.751
   Worst of the layout                                     0.737       0.592       0.626
   ======================================================= =========== =========== ===========

The spares did not lengthen these paths. Run 11 placed the whole base again
around the fixed islands, repaired it again and built a new clock tree
with the 115 spare flip-flops as sinks, so every path was laid out afresh,
and the figures split the change into three parts.

The clock tree moved the bank paths. In the new tree the list 1 banks'
clock arrives at 2.056 ns against 2.002 ns, while the capture registers of
the aligner stay at 1.903 to 1.911 ns, and the common part of the two
clock paths is shorter, so the reconvergence credit falls from 0.106 ns to
0.072 ns. On the worst bank path (0.737 ns to 0.592 ns) that is 0.093 ns
of the 0.145 ns lost. The rest is the data side: the odd bank's bit 46 reads
in 6.796 ns, and its buffer after the bank drives 147 fF from a
``sg13g2_buf_2`` where bit 46 had a ``sg13g2_buf_4`` in release 1.0 (0.435
against 0.274 ns, with 0.096 ns more setup time from the slower edge).

Repair moved the fallback path. From ``frame_w_mb[0]`` to
``u_spans.q[54]`` the data delay grew from 6.005 ns to 7.039 ns although the
path became shorter (2,079 um from cell to cell against 2,401 um, 25
stages against 32, 415 fF of wire against 434 fF). In release 1.0 a buffer
beside the register drove the 663 um net and the last gate was a
``sg13g2_a21oi_2`` (0.378 ns). In release 1.1 the ``sg13g2_sdfrbpq_2``
register drives its 825 um net itself (0.718 ns), a ``sg13g2_buf_1``
drives 101 fF (0.672 ns), and the last gate is a ``sg13g2_a21oi_1``
(0.692 ns). The register holds the frame width, which is set by a
configuration packet and then stays, but the path is timed in one cycle
as every register path is.

The old worst path improved for the same reason. From ``phase_chroma`` to
``u_issue.q[58]`` the data delay fell from 7.108 ns to 5.749 ns with the
same length (2,844 against 2,880 um from cell to cell, 516 against 552 fF
of wire), and its slowest cell takes 0.594 ns against the 1.268 ns of a
``sg13g2_nand4_1`` driving 78 fF in release 1.0. The sign-off's worst therefore changed path,
and its fall of 0.129 ns is the difference between two layouts that were
each placed and repaired again, not a cost that the islands add to one
path. The islands lie near both: 52 spare cells within 10 um of the
``frame_w_mb[0]`` path's hops and 122 of the ``phase_chroma`` path's,
which improved, so nearness alone does not explain the loss.

The working layout of release 1.2 recovers the fallback path (1.918 ns,
31 stages) and keeps the old ``phase_chroma`` path at 2.510 ns. Its worst
bank path, 0.626 ns, lies between the two releases, on the resized clock
tree of run 16.

4 Not established
=================

* The sign-off's slack of release 1.0 could not be repeated path by path,
  because its SPEF was not kept. Its paths were timed here only on the
  platform's rules. The ``frame_w_mb[0]`` path of release 1.0 would lie
  at about 1.4 to 1.5 ns on the sign-off's extraction, if it lost what the
  same path lost in release 1.1 (an estimate).
* No layout of release 1.1 without the spares, or of release 1.0 placed
  with another seed, was built, so the part of the repair's choices that
  the islands caused cannot be told from the part that any new placement
  would have changed. The smaller drivers on the release 1.1 paths are
  seen, not explained.
* The reason that the new tree reaches the list 1 banks 0.054 ns later
  was not traced branch by branch. The tree has the same depth to the
  banks' clock buffers in both releases (11 cells), with other cells.
* The routed wire length of a net is not read back from the DEF. Lengths
  are given from cell centre to cell centre along the path and as the
  half perimeter of each net's cells. Whether a spare cell stands on the
  routed wire itself was not checked, only whether it lies within 10 um
  of the box between a driver and its load.
* Hold, the typical and fast corners and the shift mode were not timed.
