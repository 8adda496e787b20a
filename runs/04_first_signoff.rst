..
   ==========================================================================
   04_first_signoff.rst : first routed layout on the final die, whole sign-off
   ==========================================================================

=========================================================
Run 04: first routed layout on the final die and sign-off
=========================================================

1 Run
=====

``make finish clock_check`` and ``signoff run signoff/window_fetch.toml -j 8
--record`` on commit da87610 (RTL frozen at 3fdb560, die 2,640 um by
1,760 um). The flow took 1 min 46 s from placement to GDS on eight threads,
and the sign-off run 38 min 36 s, 36 min of it in DRC and LVS.

2 Results
=========

The sign-off run passed 27 checks and failed one, ``mutants``. Its main
figures are given in the table below.

.. table:: Sign-off figures of run 04

   =================== ===============
   Figure              Value
   =================== ===============
   setup_slack_ns      0.315
   hold_slack_ns       0.064
   synth_cells         40,758
   cell_area_um2       1,200,900
   core_area_um2       4,451,500
   die_area_um2        4,646,400
   wire_length_um      4,813,300
   power_mw            55.4
   router_violations   0
   =================== ===============

Lines of the report::

    PASS  slack        39 of 39 items passed, 419 s
    PASS  clocks       16 of 16 items passed, 950 s
    PASS  ir           2 of 2 items passed, 1786 s
    FAIL  mutants      1 of 2 items passed, 2068 s
    PASS  lvs          12 of 12 items passed, 2111 s
    PASS  drc          3 of 3 items passed, 2184 s
    SIGNOFF FAIL window_fetch (not signed off): 27 passed; failed: mutants

The project's own clock check failed on the core clock at the slow corner::

    core_clk at slow: 11928 clock pins, 9 of SRAMs
      insertion 2.758 ns (limit 2.7), skew 0.687 ns (limit 0.6), mean arrival 2.247 ns

The sign-off command's clock check passed, because it counts registers on
port paths only. The latest sinks were the write buffers of list 1 in the east
bank column, behind their clock gates.

3 Diagnosis and fix
===================

About nine in ten core registers sit behind clock gates, and the trunk ended
at the centre of the clock's direct loads, which are mostly the gates. That
centre lay 140 um west of the registers' own, and one gate in the east column
clocks 73 registers spread over about 800 um by 650 um, under which the tree
builder made a five-level branch of small buffers. The die had also grown by
340 um in x and 230 um in y since the trial on the planned die, where the same
scripts gave 2.204 ns and 0.261 ns.

Commit 4225d44 ends the trunk at the centre of the registers, seen through
the clock gates, runs its east leg through the band between the banks and the
queue at that height, builds the tree of ``sg13g2_buf_16``, and clusters
sinks over 300 um. The table compares the clock check before and after.

.. table:: Clock check before and after 4225d44

   ================= ========================== ==========================
   Clock, corner     da87610 insertion / skew   4225d44 insertion / skew
   ================= ========================== ==========================
   core_clk, slow    2.758 / 0.687 ns           2.270 / 0.325 ns
   core_clk, fast    1.277 / 0.279 ns           1.109 / 0.155 ns
   fabric_clk, slow  1.493 / 0.078 ns           1.431 / 0.132 ns
   fabric_clk, fast  0.737 / 0.038 ns           0.692 / 0.062 ns
   ================= ========================== ==========================

The mutant check caught 22 of 30 mutants drawn over all modules with the
bench of da87610, and 23 of 30 once the ``protocol_corners`` run was added.
The survivors stand in ``signoff/pending``. The lock check was not applicable
in this run, because the run was made in a copy of the repository.
