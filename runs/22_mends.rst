..
   ==========================================================================
   22_mends.rst : both revisions with four mends, from one fresh clone
   ==========================================================================

================================================================
Run 22: both revisions with the four mends, from one fresh clone
================================================================

1 Run
=====

``make signoff`` ran on a fresh clone of ee5e76c beside the locked files,
with a build folder of its own, ``HOME`` set, eight threads in the flow and
``-j 8`` in the sign-off command. It took 130 min and exited 0; other runs
shared the machine for part of it (sections 5 and 6). ee5e76c holds the
four mends of this run (section 2), the figures recorded from the working
copy's layouts of b3a8f67 (``--only`` runs with ``--record``), and the
bench's new runs; the RTL and the flow are those of b3a8f67. The routed
DEFs equal the working copy's byte for byte (MD5
``f5b512edffa6505056e70450ffe94629`` for the base and
``ea3a4750196f268bb79ff4760c878a56`` for the ECO revision).

The last lines of the two whole sign-offs were::

   SIGNOFF OPEN window_fetch (not signed off): 29 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN window_fetch-eco (not signed off): 30 passed; open: mutants;
   not applicable: rebuilt, levels, faults

Neither revision is SIGNOFF PASS. The mutant check catches 25 of 30 on each,
against the bar of 26, and both rows are in ``signoff/pending``::

   OPEN  mutants      1 of 2 items passed, 2681 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   OPEN  mutants      1 of 2 items passed, 2784 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

On the base the survivors are five of release 1.2's six, at moved lines;
the sixth, the fallback aligner's early byte write (``fallback_fetch.sv:656``),
was set aside by the sign-off on the base and counted a survivor on the ECO
revision, where its analysis did not finish. The three new runs of the
bench caught none of them, as the probe of run 19 gave reason to expect.
Every other check passed on both revisions, the power goal and the
``record`` check included.

2 The four mends and their tests
================================

The four changes go into one layout of both revisions. A metal-only ECO on
the base's spares was not used: the field chroma offset adds an input to the
lookahead's rectangle adder and 16 flip-flops to the fallback table, and the
reset mend adds six flip-flops and moves 56 reset pins of the fabric side
to two new reset nets. The base was laid out again from its RTL, and the ECO
revision again on the spares of that base, with the same script.

.. table:: Faults, mends and tests

   ============================ ============================================ ==========================================
   Fault                        Mend                                         Test before and after
   ============================ ============================================ ==========================================
   Field partitions predicted   Command bit 32, ``opposite``; the lookahead  ``field_opposite`` (bench): 4 errors from
   from the other field miss a  adds 2 or -2 eighths to the chroma vector    beat 9 of partition 0 on the RTL before
   chroma row (H.264, section   before the shift, and the fallback table     the mend, passes after (218 partitions,
   8.4.1.4)                     keeps a chroma step of -1, 0 or +1 with      5,880 beats); ``make mend_cases`` fails
                                each luma origin (cf6c32e)                   it on a copy without the offset
   A fabric reset can publish   The write port, its completions and the      ``make reset_domains``: 16 faults on the
   a return-buffer beat whose   returning burst's state take the fabric      RTL before the mend, pass after (98
   write it cut                 resets through ``reset_edge``, two plain     flip-flop bits judged); its bad case
                                stages (0b54093, b3a8f67)                    ``write_port_bad`` is refused
   The simulator's model of     The round robin is a case over the three     ``arbiter_turns`` (bench) passes after;
   the request arbiter is not   turns, with no cast and no remainder         it passed before as well in every build
   the RTL                      (82cc24d)                                    of the bench (section 3);
                                                                             ``make mend_cases`` hangs it on a copy
                                                                             that reads the turn as the 2-bit
                                                                             remainder does
   Assertions fire in scan      Every assertion with a reset condition is    ``scan_assertions`` (bench):
   shift with the resets        also off while ``scan_en`` is high           ``a_window_slot_range`` and
   released                     (bf3b044)                                    ``a_window_copies`` fire before, none
                                                                             after; ``make mend_cases`` fails it on a
                                                                             copy with the old disable condition
   ============================ ============================================ ==========================================

The reset-domain check was extended for the second fault. For every memory
port that writes data read in the other domain, each flip-flop that drives
the port, and each that loads one of those through its data or its clock
gate's enable, must change at its clock's edges only: no reset whose
assertion reaches it without an edge may clear it. On the RTL before the
mend it reported ``write_enable_q``, ``write_address_q``, ``slot_q``,
``head_ring_q``, ``ready_q`` and ``rready_q`` at both return SRAMs. It does
not judge the completed-burst counts themselves, which keep the pointer
reset of three cycles.

The proofs behind the answers to the synthesis warnings were brought to
the new reset nets: ``crossing_rules`` reads ``reset_edge.sv``, and the
ring-index harness forms the write and return resets as the return buffer
does. Both pass. The bad case ``round_robin_past_end`` was removed with the
remainder index it edited.

3 Results of RTL simulation with the round robin as written
===========================================================

Every result of RTL simulation was taken again on RTL whose round robin is
the case over three turns, which both simulators read as written:

* The golden trace was made again from 03526b6 with the same rewrite
  (``make golden_trace``, ``tests/cases/golden_arbiter.patch``). Its 32,832
  transfers are those of the earlier golden trace, cycle for cycle; without
  the patch the generator reproduces the earlier file's transfers. The base
  of run 22 equals it cycle for cycle (``make trace_compare``).
* The ECO revision's workload and high-motion traces against the base's
  (``make eco_trace``): 32,832 and 4,428 transfers equal in order, tag and
  data, 32,808 and 4,427 moved, the same shifts as in release 1.2.
* The sign-off command's bench on both revisions: the throughput, B-row,
  4x4, high-motion and latency figures of section 4, each equal to that of
  release 1.2.
* Coverage and the mutants of both revisions, drawn anew on the changed RTL
  against the same bars (section 4).

In the builds that made the recorded results the loop form had been
evaluated as written. A probe that compared both forms at every core_clk
edge of the workload in the project's simulator found no difference, with
248 cycles of two or more request candidates and 90,266 of read candidates,
and the sign-off command's bench model took the remainder in 32 bits. The
2-bit signed remainder, in which 3 reads as -1, is in the model that the
sign-off command's simulator builds with ``window_fetch`` as its top (seen
on the RTL of 72eba5f). ``arbiter_turns`` therefore passed on the loop form
in every build of the bench, and ``make mend_cases`` shows that it hangs
where the turn is read as that remainder reads it.

The rewrite changes no logic. The synthesized netlists of 72eba5f with and
without it differ in text (41,705 and 41,576 cells), are proved equivalent
register by register, and a copy with turn 2's order changed is refused.
The rewritten RTL is proved equivalent to release 1.2's synthesized
netlist, and in two steps to its routed netlist rebuilt from 72eba5f
(``tools/arbiter_equivalence.rst``). The one-step proof against the routed
netlist ended undecided, as it does for the base's own RTL.

4 Figures
=========

.. table:: Whole sign-off of both revisions, run 22, against release 1.2 (run 21)

   ================================== =========== =========== =========== ===========
   Figure                             Run 22,     Run 22,     Run 21,     Run 21,
                                      base        ECO         base        ECO
   ================================== =========== =========== =========== ===========
   Setup slack, func, slow corner     0.012 ns    0.022 ns    0.123 ns    0.152 ns
   Setup slack, shift, slow corner    0.928 ns    0.910 ns    0.347 ns    0.306 ns
   Hold slack, worst                  0.099 ns    0.099 ns    0.094 ns    0.093 ns
   Static IR drop                     0.078%      0.080%      0.082%      0.084%
   Power                              47.83 mW    49.20 mW    47.87 mW    49.23 mW
   Power, macros                      26.27 mW    27.01 mW    26.28 mW    27.02 mW
   Power, flip-flops                  9.01 mW     9.31 mW     8.96 mW     9.26 mW
   Power, clock network               6.85 mW     6.94 mW     7.14 mW     7.23 mW
   Power, combinational               5.71 mW     5.94 mW     5.49 mW     5.71 mW
   Cells synthesized                  41,204      41,308      41,696      41,648
   Cells placed (placed_cells)        60,090      60,090      60,051      60,051
   Wire length                        5,137,728   5,148,194   5,065,927   5,076,307
                                      um          um          um          um
   Workload, cycles a macroblock      368.0       357.4       368.0       357.4
   B rows, cycles a macroblock        407.4       397.7       407.4       397.7
   4x4 stretch, cycles a macroblock   430.1       430.5       430.1       430.5
   High motion, cycles a macroblock   420.3       407.8       420.3       407.8
   Hit latency, cycles                11          11          11          11
   Coverage, lines and branches       100%,       100%,       100%,       100%,
                                      98.9%       99.2%       97.8%       97.8%
   Mutants, all and control           25 and 19   25 and 19   24 and 19   25 and 19
   Bench runs, seconds in all         61.9        65.3        22.2        35.5
   DRC, router faults                 0, 0        0, 0        0, 0        0, 0
   ================================== =========== =========== =========== ===========

The worst setup path of both revisions is the one of release 1.2, from the
advance controller's front register to the read aligner's queue
(``runs/18_worst_paths.rst``), now at 0.012 ns on the base: the synthesis of
the changed RTL maps every unit anew, and this path came out 0.11 ns
slower. It meets the period, and no repair was added for it. The ECO stage
reported 72 spare cells used, as in release 1.2, and the frozen check
passed with no cell added, removed, moved or resized.

The bench's runs took 61.9 s and 65.3 s in all, over the 40 s that the
sign-off aims at (a note): the three new runs add about 4 s of simulation,
and the machine was shared with other runs. Timed outside the sign-off
command on a quiet machine, the runs without the new ones took 29.6 s.

5 Checks of the project's own
=============================

``make signoff`` ran these after the two sign-offs; each passed, and each
bad input was refused. The figures are from the same run. The working
copy ran the same checks on the same DEFs while the clone was building
(``warning_timing`` and ``clock_check`` gave the same lines).

.. table:: Checks of the project's own, run 22

   ============================================= ============================== ==============================
   Check                                         Base                           ECO revision
   ============================================= ============================== ==============================
   ``clock_check``, core_clk slow                insertion 2.455 ns, skew 0.509 insertion 2.456 ns, skew 0.510
   ``clock_check``, fabric_clk slow              insertion 1.557 ns, skew 0.121 the same
   ``clock_check``, core_clk fast                insertion 1.143 ns, skew 0.217 insertion 1.144 ns, skew 0.218
   ``clock_check``, fabric_clk fast              insertion 0.743 ns, skew 0.064 the same
   ``scan_shift``, eight chains                  12,623 flip-flops pass         12,623 flip-flops pass
   ``reset_x``, control outputs through reset    none unknown                   none unknown
   ``own_cases``, three bad inputs               3 of 3 refused                 --
   ``eco_equivalence``, both steps               --                             EQUIVALENT, EQUIVALENT
   ``trace_compare``, workload against 03526b6   32,832 transfers equal         --
   ``eco_bench``, 12 entries and bad copies      --                             12 of 12 pass, 3 of 3 refused
   ``eco_trace``, workload and high motion       --                             32,832 and 4,428 equal in
                                                                                order, tag and data
   ``reset_domains`` and its bad inputs          pass, 2 of 2 refused           --
   ``warning_timing``, slow corner               401 enables timed, worst       --
                                                 setup 0.672 ns, hold 0.681 ns;
                                                 advance controllers 1.589 ns
   ``warning_timing``, reset pins                removal 1.006 ns (core, 84     --
                                                 pins) and 0.903 ns (fabric, 47
                                                 pins) at slow; 0.380 and 0.333
                                                 ns at fast
   ``warning_timing`` bad inputs                 2 of 2 refused                 --
   ``handoff``, views read back                  497 pins, 60,099 instances     497 pins, the same pin order
   ``handoff_cases``, moved pin                  refused                        --
   ============================================= ============================== ==============================

The fabric side's crossing reset pins fall from 81 to 47, since the write
port, its completions and the returning burst's state now take the two
resets that ``reset_edge`` forms, whose pins are timed as ordinary paths
from a register. The hand-off's own timing of its written views (``func``
mode with the written SPEF) read setup 0.092 ns and hold 0.325 ns at slow
and hold 0.112 ns at fast on the base, and 0.097, 0.325 and 0.112 ns on
the ECO revision.

Outside ``make signoff``, ``make check_floorplan`` on the working copy's
layout of the same DEF gave a placed utilization of 53.0%, 52.4% without the
spares, against 52.7% within 1.5 points, 119 spare islands with 1,655 cells
and 15 shut spare clock gates, and chains of 2,011, five of 2,012 and two of
276 flip-flops. CI (``.ci/run`` with an empty ``HOME`` on a clean clone of
915d038, whose scripts are those of ee5e76c) passed 18 of 18 steps in 20
min 27 s: among them ``mutant_proofs`` and ``warning_proofs`` with their bad
cases refused, ``mend_cases`` with its three copies refused,
``crossing_jitter`` with 12 of 12 runs passing on the RTL and 2 of 12
failing on the bad copy, and ``eco_crossing_jitter`` with 16 of 16 and 3 of
16.

6 Power counted by state
========================

``scripts/power_analysis.py`` gives the count by state of run 21's record,
section 5, for this run (``runs/22_mends/power_base_run22.rst`` and
``runs/22_mends/power_eco_run22.rst``, generated from this run's clone by
the script as committed).

.. table:: Workload power of run 22, as signed off and counted by state

   ============================== ========== ============
   Figure                         Base       ECO revision
   ============================== ========== ============
   As signed off                  47.833 mW  49.204 mW
   Banks and queue, by state      +2.127 mW  +2.216 mW
   D inputs counted once          -1.495 mW  -1.550 mW
   Counted by state               48.464 mW  49.869 mW
   Goal                           50.0 mW    50.0 mW
   ============================== ========== ============

Counted by state the ECO revision is 0.13 mW under the goal.

7 Pictures
==========

``runs/layout.png`` and ``runs/spares.png`` are generated from the working
copy's routed base, whose DEF equals this run's: ``make picture
PLACE_DIR=build/final``, then ``convert -colors 32 -strip``; and ``make
spare_picture``, copied as written.

8 Open and noticed
==================

* The mutant check of both revisions: 25 of 30 against 26, listed in
  ``signoff/pending`` with the reason for each survivor.
* ``arbiter_turns`` was not seen to fail on the RTL before its mend in any
  build of the bench (section 3); its bad copy in ``make mend_cases``
  stands in.
* The bench's partition record holds one ``opposite`` bit and one parity
  for both lists of a bi-predicted partition, while the command carries
  them in each list's word, so ``field_opposite`` sends no bi-predicted
  partition whose lists use reference fields of different parities.
* The reset-domain check judges the write port's registers and those that
  load them. It does not judge the completed-burst counts, which keep the
  pointer reset held for three cycles; the mend stops the completions that
  load them at the write port's edge.
* A beat that the AXI port withdraws asynchronously within the setup window
  of the first ``fabric_clk`` edge after ``fabric_rst_n`` falls may still be
  taken at that edge or not; the interface asks that the port be reset with
  ``fabric_rst_n`` and drop every read outstanding at the reset.
* The worst setup slack of the base is 0.012 ns, on the path of release
  1.2's worst path.
* ``signoff run --release`` was not run, since its bars allow nothing open.
  The netlist with supplies has not been through LVS. ``make eco_cases`` is
  not in CI.
