..
   ==========================================================================
   08_base_closure.rst : closure of the base and its whole sign-off
   ==========================================================================

=====================================================
Run 08: closure of the base and its whole sign-off
=====================================================

1 Runs
======

The layout was built by ``make finish`` on eight threads from the files of
0bfa22c, whose RTL, constraints and flow are those of 706dc12. The whole
sign-off ran on that layout with ``signoff run signoff/window_fetch.toml -j 8
--record`` (30 min 55 s). The testbench then gained the aligner, reset-length
and clock-ratio runs (a8c2806), and ``--only design,bench,coverage,mutants,
gatesim,goals`` ran again on a8c2806 with the same layout. ``make
clock_check`` and ``make eco_room`` ran on the same layout.

The sign-off's last line was::

   SIGNOFF OPEN window_fetch (not signed off): 28 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults, record

.. table:: Main figures of run 08 against run 06

   ================================== =============== ===============
   Figure                             Run 06, d0ff260 Run 08, 0bfa22c
   ================================== =============== ===============
   Setup slack, slow corner           0.136 ns        0.471 ns
   Hold slack, fast corner            0.102 ns        0.099 ns
   core_clk skew, slow (clock_check)  0.507 ns        0.306 ns
   core_clk insertion, slow           2.317 ns        2.166 ns
   Static IR drop                     0.144%          0.092%
   Power                              57.0 mW         56.8 mW
   Cells synthesized                  40,558          40,792
   Cells placed (placed_cells)        59,042          56,691
   Wire length                        5.36 m          5.04 m
   Router, DRC and LVS faults         0               0
   Mutants, all and control           24 and 18 of    25 and 18 of
                                      30 and 20       30 and 20
   Workload trace against 03526b6     moved, up to    equal, cycle
                                      406 cycles      for cycle
   ================================== =============== ===============

2 Workload trace
================

The third synchronizer stage on every crossing pointer (d698cb4) had moved
all 32,832 transfers of the workload: the first came at cycle 756 instead of
746, shifts ran from 24 cycles earlier to 406 later (median 231), and the
last came at cycle 132,832 instead of 132,485. Order, tags and data were
unchanged. The third stage was removed, and each side now clears the
pointers it sends three of its own cycles into its own reset
(``rtl/reset_hold.sv``, a9da6bb), after the other side's two stages have
sampled the reset pin. The first form of the hold did not act, because the
peer flag it ANDed in was cleared by the domain's own reset. The jitter
check (``make crossing_jitter``) found that, and the peer-reset samplers
lost their own reset in f6e91cb.

.. table:: Workload trace and reset checks

   ============================================= ============= =============
   Check                                         d0ff260       f6e91cb
   ============================================= ============= =============
   Transfers equal to 03526b6, cycle for cycle   0 of 32,832   32,832
   ``reset_phases``, ``core_reset``,             pass          pass
   ``fabric_reset``
   ``make reset_domains``                        pass          pass
   ``make crossing_jitter``, RTL                 not run       12 of 12 pass
   ``make crossing_jitter``, copy without hold   not run       2 of 12 fail
   ============================================= ============= =============

The golden trace is the trace of 03526b6 alone, and ``make trace_compare``
compares the workload with it cycle for cycle in CI. The rewritten trace of
61dee75 was removed.

3 Pin order and clock skew
==========================

On d0ff260 the pin placer had put ``pix_data`` at y 60 to 580 um of the east
edge. The skid register's 256 data bits followed the pins into the south
band, across the advance controllers' fences, while its tag bits stayed by
the order queue. The tree builder moved the skid register's clock gate
between the two groups, and its branch zig-zagged over five levels with
wires up to 968 um. The builder priced that branch at 2.125 ns, and it came
out at 2.317 ns routed, the latest sink of the tree.

The pin order is now designed (``flow/pins.tcl``, 78cff20): each bus in bit
order at a fixed pitch, the pixel bus in the middle of the east edge with
list 1 south of the tag and handshake and list 0 north of them, read data at
the north edge facing the return SRAMs, and commands at the west edge facing
the intake. A region 200 um wide along the east edge holds the pixel
output. The skid register is no longer among the latest sinks, which are
the order queue's entries behind their gates at 2.166 ns.

A bound of 800 um on every wire of the tree was also tried. It took the
skew of d0ff260's placement from 0.507 to 0.361 ns, but on the layout with
the designed pins it gave 0.409 ns against 0.306 ns without it, and it was
not kept.

.. table:: Clock check, ``make clock_check`` on 0bfa22c

   ============ ======= ============= ========= ===============
   Clock        Corner  Insertion     Skew      Mean arrival
   ============ ======= ============= ========= ===============
   core_clk     slow    2.166 ns      0.306 ns  1.972 ns
   core_clk     fast    1.113 ns      0.200 ns  0.968 ns
   fabric_clk   slow    1.488 ns      0.107 ns  1.416 ns
   fabric_clk   fast    0.709 ns      0.043 ns  0.683 ns
   ============ ======= ============= ========= ===============

4 Room for the functional ECO
=============================

Run 07 found every clock leaf near the controllers full at eight sinks. The
leaf nearest each controller's lag registers is now split in two after the
tree is built (``flow/clock_spare.tcl``, 706dc12), so that both halves keep
four loads free. ``make eco_room`` on 0bfa22c gives:

.. table:: Room at the advance controllers, ``make eco_room`` on 0bfa22c

   ============== ============ ======== ======== ============ ==============
   Controller     Grant slack  Density  Free     Free clock   Nearest scan
                  (slow)                sites    sinks, 50 um segment
   ============== ============ ======== ======== ============ ==============
   u_advance_l0   1.385 ns     53.2%    13,952   16           chain 2, 0 um
   u_advance_l1   0.755 ns     52.8%    10,083   15           chain 3, 0 um
   ============== ============ ======== ======== ============ ==============

The worst grant path of list 1 ends at ``overwrite_pair``. Every reset and
scan enable net near the grant regions has one to five loads free.

5 Mutants
=========

The mutant check stays short at 25 of 30 (bar 26), after three attempts at
the survivors: the ``fallback_align`` run (fallback rows at every alignment
and edge cut, with the output slowed), resets at the shortest allowed
length at 32 phases of the other clock, and the same at both ends of the
allowed clock ratio. ``signoff/pending`` gives the reason for each of the
five survivors, with ``make mutant_proofs`` for the three that a proof
covers. The bench's runs take 42 s together, over the 40 s the sign-off
command aims at.

6 Fresh clone
=============

``make signoff`` ran once from a fresh clone of 442072f, with ``HOME``
unset. It rebuilt the layout (the same figures as above) and gave::

   SIGNOFF FAIL window_fetch (not signed off): 27 passed; failed: lvs;
   open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

The LVS check failed because its extraction tool exited at start-up with a
segmentation fault (exit -11) with ``HOME`` unset. The same check, run again
in that clone with ``HOME`` set (``--only lvs``), passed 12 of 12. The
record check passed 20 of 20 against ``runs/signoff.csv``. The lock check
had nothing to compare outside the project's own checkout. The target then
stopped at the hand-off views, since that commit had no ECO revision yet. A
second whole run in the working tree, on the layout of this record and the
bench of a8c2806, gave SIGNOFF OPEN with only the mutant check open.

7 Not run
=========

``make signoff`` from a fresh clone of the final commit, with both
revisions, was not run here; run 10 ran it later. The netlist with supplies is read back but has not
been through LVS, since the sign-off command's LVS takes the GDS and the
database, not a netlist.
