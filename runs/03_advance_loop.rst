..
   ==========================================================================
   03_advance_loop.rst : restructure of the advance loop
   ==========================================================================

========================================
Run 03: restructure of the advance loop
========================================

1 Run
=====

``make synth`` on the direct form of the advance loop (03526b6) and on its
restructured form (3fdb560), with ``make trace_compare`` and every bench run
on the second.

2 Failing paths
===============

The synthesis estimate of 03526b6 missed the clock by 1.32 ns with ideal
clocks. Its latest path ran from an in-flight valid bit through the minimum
over nine left edges, the compare with the oldest pair and the grant, to the
bank enables and the loader's beat counters::

    FLOW-046 the latest path runs from u_advance_l0/table_valid[4]
             to u_advance_l0/bank_beats[2][5]

The first placed clock tree of a trial layout put the same path at -0.19 ns,
with the SRAM clock 0.64 ns ahead of the start register, and no room for the
roughly 0.5 ns that the later functional change needs in the grant.

3 Fix
=====

Each in-flight entry keeps a registered result of the compare "left pair at
or left of the oldest pair", reloaded from the compare with the next pair in
a release cycle, so the release is an OR of registered bits and the compare
of the partition being classified. The pair that a release makes room for is
a register, and the bank address follows the grant. The direct form stays as
assertion-only logic checked against the new one every cycle. A copy with
equality compares, one without the classifying term and one whose compares
were not reloaded at a release each made that assertion fire.

.. table:: Slack of the grant paths in synthesis (report_checks, ideal clocks)

   ================================= =================== ===================
   Endpoint                          03526b6             3fdb560
   ================================= =================== ===================
   Bank A_MEN, six banks             -0.90 to -1.27 ns   +3.67 to +4.24 ns
   Bank A_WEN                        -0.56 to -1.06 ns   +3.98 to +4.52 ns
   bank_beats, bank_pair             -1.63, -1.50 ns     +1.84, +1.30 ns
   oldest_pair                       -1.35 ns            +1.59 ns
   ================================= =================== ===================

The workload trace equals the golden trace of 03526b6 in every one of its
32,832 transfers, and every bench run passes with the same figures. The
synthesized cell count fell from 40,239 to 39,961. The grant path now keeps
over 1 ns of slack for the functional change. The remaining estimate of
-0.53 ns with trees is the path from ``scan_en`` to the SRAM enables, which
only the shift mode times, at 40 ns.
