..
   ==========================================================================
   13_bench_time.rst : bench time, traced figures and ECO jitter runs
   ==========================================================================

=================================================================
Run 13: bench time, traced figures and the ECO revision's jitter
=================================================================

1 Runs
======

The bench of both revisions was shortened on the RTL of release 1.0, which
is unchanged. The runs below compare the testbench of 06b756f with that of
c14a890. The sign-off command's ``bench`` check ran on both revisions with
its default cores and its ``coverage`` and ``mutants`` checks with two, and
``make eco_bench``, ``eco_trace``, ``trace_compare``, ``reset_rules_cases``,
``crossing_jitter`` and ``eco_crossing_jitter`` ran as in CI. All passed. No
layout, netlist simulation or whole sign-off was run.

2 Bench time
============

Runs 10a and 10b gave 45.6 and 47.2 s for the ECO revision's bench against
the 40 s that the sign-off command aims at. A core cycle of the bench costs
about the same whether the block is busy or idle: 100,000 idle cycles took
5.1 s, against 7.1 s for the 132,904 cycles of the workload. The time thus
follows the simulated cycles, of which about a fifth were spent after a
run's checks were done, in repeats of them or in waits on idle loaders.

* ``fabric_reset`` drained 2,800 owed beats for 43,800 cycles after its last
  reset, and ``reset_phases``, ``reset_ratio`` and ``eco_resets`` 700 to
  2,100 beats for 6,500 to 11,000 cycles. Each now waits for 300 beats past
  its last reset, more than the return buffer's 256 entries, and a core
  reset then drops the rest.
* ``row_change_hits`` and ``ahead_of_window`` cross the same row changes with
  fewer partitions, ``rebase_in_row`` fills its window from macroblock 24,
  ``pan`` sends two rounds of its nine widths, ``release_race`` releases the
  oldest pair twelve times, and ``config_barrier`` sends three rounds of
  random packets. ``eco_resets`` resets the core three times and the fabric
  twice, its last two fabric resets having repeated the first two, and
  ``eco_barrier`` applies one packet to each list.
* Fixed waits of 1,500 to 3,000 cycles for the windows to load, of which the
  loaders were idle for the last 1,200 to 1,800, now end once no address is
  offered and no burst is outstanding for 100 cycles. The stretch of
  ``eco_lag_threshold`` one column short of the threshold ends 600 cycles
  after its reads, where the lag had gone long before the old 3,000.

The following table gives the core cycles of each run of the ECO revision,
counted by a copy of the testbench that prints them. The runs that are not
listed are unchanged.

.. table:: Core cycles of the ECO revision's runs

   ===================== ========= =========
   Run                   06b756f   c14a890
   ===================== ========= =========
   latency               7,468     5,859
   window_hits           21,938    20,317
   eco_latency_phases    10,833    6,464
   reset_ratio           19,142    14,920
   eco_resets            41,294    24,409
   fabric_reset          69,566    28,834
   config_barrier        48,798    20,704
   eco_barrier           22,095    15,538
   pan                   22,941    14,504
   release_race          23,451    15,548
   protocol_corners      42,480    41,579
   eco_lag_threshold     10,977    8,123
   rebase_in_row         39,147    32,847
   row_change_hits       34,590    19,498
   ahead_of_window       33,037    20,078
   reset_phases          51,918    46,110
   All 23 runs           766,064   601,721
   Base, all 19 runs     692,734   557,641
   ===================== ========= =========

The sign-off command runs the entries side by side and adds up their
times, and its ``rtl_simulation_s`` varied by a quarter between runs of the
same bench on this machine. The table gives its figures from runs made one
after the other, at load averages of 0 to 3, and the processor time of the
runs one at a time, the median of three.

.. table:: Bench time of the ECO revision and the base (s)

   ================================ ============ ============ ============ ============
   Measure                          ECO, before  ECO, after   Base, before Base, after
   ================================ ============ ============ ============ ============
   ``rtl_simulation_s``, pair 1     33.4         32.7         34.1         28.6
   ``rtl_simulation_s``, pair 2     39.8         30.0         35.6         27.9
   ``rtl_simulation_s``, pair 3     34.9         31.8         33.1         30.3
   ``rtl_simulation_s``, pair 4     32.0         29.0         37.9         30.8
   Processor time, runs one by one  34.8         27.5         --           --
   ================================ ============ ============ ============ ============

At load averages of 8 to 17 the bench without the wait of section 5, 1%
shorter, gave 31.1 to 32.6 s for the ECO revision and 32.0 to 32.8 s for the
base, against 40.0 to 41.9 s and 38.9 s for the bench of 06b756f at loads of
8 to 12.

Every figure of the bench is unchanged: workload 368.0 and 357.4, B rows
407.4 and 397.7, 4x4 stretch 430.1 and 430.5, high motion 420.3 and 407.8
cycles a macroblock, hit latency 11, and 10 for a hit in a lag. The base's
workload trace still equals that of 03526b6 cycle for cycle.

3 What the runs still check
===========================

Every check of every run is kept. Coverage is unchanged on both revisions
(lines 100%, branches 98.1%), and the same 11 branch arms are not reached.
Counted by entry, only ``fabric_reset`` reaches fewer RTL points (lines and
branch arms) than before, 836 of the revision's 867 against 850, and each of
the 14 that it lost is reached by three or more other entries.

The mutant check of c14a890 gives the same verdict as that of 06b756f on
each of the 52 mutants of each revision: 25 of 30 caught in all and 19 of 20
in control, with the survivors of ``signoff/pending``. For 27 mutants of the
base and 4 of the ECO revision another run is now the first to fail.

With the lag observer (``make eco_bench``) the ECO runs still reach every
condition that they require, and the three bad copies are still refused.
The following table gives the observer's counts.

.. table:: Lag observer counts of the ECO runs, lists 0 and 1

   ====================================== ====================== ======================
   Count                                  Before                 After
   ====================================== ====================== ======================
   eco_resets, resets mid-count           4 of 4 core,           3 of 3 core,
                                          4 of 4 fabric          2 of 2 fabric
   eco_resets, read holds                 167 and 178            105 and 150
   eco_barrier, flushes with the lag      6, 5 mid-count         4, 3 mid-count
   eco_barrier, read holds                176 and 178            94 and 81
   eco_latency_phases, probes with hold   7 of 16                10 of 16
   eco_lag_threshold, one column short    2,011 and 2,011        1,981 and 1,982
   eco_lag_threshold, transfers equal     1,500, none moved      1,500, none moved
   before the end of the short lag
   ====================================== ====================== ======================

4 Traced high-motion figure
===========================

``make eco_trace`` gave 420.8 and 408.4 cycles a macroblock for
``high_motion``, where the sign-off command gives 420.3 and 407.8. The
``+trace`` flag only prints. The difference came from the start of the run:
the sign-off bench runs ``high_motion`` after ``bi_fallback``, from 198,986
ns, and ``make eco_trace`` ran it alone, from time 0. The pacing follows the
phase of the two clocks at the run's start, as the following table of the
base shows for ``high_motion`` alone with its start delayed, the random
streams seeded after the delay.

.. table:: Base ``high_motion`` alone, start delayed (cycles a macroblock)

   ===================== =========
   Delay (ns)            Figure
   ===================== =========
   0 to 2                420.8
   3 to 6                421.2
   7                     421.5
   100                   420.9
   1,000                 421.4
   198,986.220           420.3
   ===================== =========

``make eco_trace`` now runs each traced run within its entry of the
revision's ``design.json``, and ``scripts/trace_delta.py --run`` takes that
run's transfers and figures from the log. It gives 420.3 and 407.8, equal
to the sign-off command's figures.

5 Crossing jitter of the ECO revision
=====================================

The ECO patch leaves the return buffer alone, but it moves the pacing of
every run, and so the cycles in which the crossings change. ``make
eco_crossing_jitter`` runs ``reset_phases``, ``core_reset``, ``fabric_reset``
and ``eco_resets`` on the patched tree with the lag observer, at jitter
seeds 1 to 4, in 71 s with two jobs. The table gives its results and those
of the base.

.. table:: Reset runs with synchronizer jitter, c14a890

   ======================== ============= ==================================================
   Tree                     Runs passed   Copy without the hold
   ======================== ============= ==================================================
   Base                     12 of 12      fails 2 of 12: ``fabric_reset`` seeds 2 and 4
   ECO revision             16 of 16      fails 3 of 16: ``reset_phases`` seeds 1 and 2 at
                                          beat 3,744, ``fabric_reset`` seed 2 at beat 1,355
   ======================== ============= ==================================================

On the ECO revision the copy fails the same three runs at the same beats as
on the testbench of 06b756f. A first form of the shortened bench dropped the
owed traffic right after the last reset and passed ``reset_phases`` at seeds
1 and 2, whose faulty beat came 193 beats after it. The wait for 300 beats
was added for that.

6 Continuous integration
========================

CI now also runs the sign-off command's ``design`` and ``bench`` checks on
the ECO revision (83 s with two cores) and ``make eco_crossing_jitter``
(71 s with two jobs). The steps that repeat the bench are shorter: with two
cores the mutant check took 849 s for the base and 882 s for the ECO
revision, against 992 s and 1,076 s, and ``make crossing_jitter`` 50 s
against 55 s.

7 Not run
=========

The netlist runs of the sign-off command's ``gatesim`` check and the whole
sign-off of either revision were not run with the shortened bench. The
machine's load did not reach that of runs 10a and 10b, where the sign-off
command's other checks ran beside the bench.
