..
   ==========================================================================
   README.rst : patches of the ECO revision
   ==========================================================================

==================================
Window fetch unit: ECO patches
==================================

1 Use
=====

The ECO revision of ``window_fetch`` is the base RTL and testbench with the
patches in this folder applied. The base's ``rtl/``, ``tb/`` and scripts are
never changed by them, so that the base database is rebuilt as it was
signed off. ``make eco_tree`` copies ``rtl/`` and ``tb/`` to
``build/eco/tree`` and applies every patch in name order with ``patch -p1``
and no fuzz, so a patch that no longer matches the base stops the build. It
then writes the revision's own ``build/eco/tree/design.json``, which names
the patched files and keeps the base's run entries, with the ECO's
runs added to four of them as below. The sign-off configuration of the ECO
revision takes its design from that file.

.. table:: ECO runs and the entries that carry them

   ====================== ================================ ===================================================
   Run                    Entry                            Case
   ====================== ================================ ===================================================
   ``eco_lag_threshold``  ``protocol_corners``             lag one column short of the threshold, then at it
   ``eco_resets``         ``core_reset``                   each reset alone with the phase counter mid-count
   ``eco_barrier``        ``config_barrier``               configuration packets with the counter mid-count
   ``eco_latency_phases`` ``latency,window_hits``          a window hit taken at each phase of a lag
   ====================== ================================ ===================================================

The runs judge the ports as the base's runs do. Where ``OBSERVE_LAG`` is
defined, the testbench also reads ``window_valid``, ``demand``,
``loaded_pair``, ``lag_phase`` and ``read_hold`` of both advance
controllers, with the oldest pair, each bank's pair counter, read enable,
write buffer valid flag and write grant. In every cycle of every run it
checks the phase counter and the hold against the rules of section 7.3 of
the specification, with the lag taken from the registered ``loaded_pair``.
The counter must count on exactly where the lag held in the cycle before,
and the hold must be set exactly where the lag held at phase 2 and a read
kept a beat of a pair inside the window waiting on its own bank. In the
cycle after a hold no bank may have a read, and every bank whose write
buffer holds such a beat must be granted to the loader. The resets and the
latency probes are timed by the phase counter. The netlists and the base
RTL do not have these registers, so the sign-off command runs the same runs
without the define.

A lag that starts at the threshold has its first hold at the first cycle of
phase 2 in which a read keeps such a beat waiting, which need not be cycle 3
of the lag. ``eco_lag_threshold`` therefore requires a hold within the lag
that starts at two columns, decided at two columns, and no hold while the
lag is one column short.

``make eco_bench`` runs every entry of the revision's ``design.json`` on the
patched tree with ``OBSERVE_LAG`` defined, four at a time, and prints each
run's result and figures. It then runs ``eco_lag_threshold`` with the base
RTL under the ECO's testbench and with the patched RTL, and requires every
pixel-port transfer before the end of the stretch one column short of the
threshold in the same cycle in both. Last, it runs three copies of the
patched tree with one line changed by a case in ``tests/cases/``, each of
which the observer must refuse.

.. table:: Bad inputs of the lag observer

   ============================= ======================= =====================================================
   Case                          Run                     Change
   ============================= ======================= =====================================================
   ``eco_hold_any_bank.sed``     ``eco_lag_threshold``   hold on any in-window beat, read or not
   ``eco_phase_flush.sed``       ``eco_barrier``         phase counter cleared by a configuration packet
   ``eco_hold_no_wait.sed``      ``eco_lag_threshold``   hold ignored by the read engine
   ============================= ======================= =====================================================

``make eco_trace`` runs the workload and the high-motion stretch
(``high_motion``) with ``+trace`` on both revisions, each within the entry of
``design.json`` that holds it, so ``high_motion`` follows ``bi_fallback`` as
in the sign-off command's bench. A run's pacing follows the phase of the two
clocks at its start, which the runs before it set, and ``high_motion`` alone
from time 0 gives 420.8 and 408.4 cycles a macroblock instead of 420.3 and
407.8. The trace only prints. ``scripts/trace_delta.py --run`` takes one
run's transfers and figures from the log, requires the same transfers in
order, tag and data, and reports the number of transfers that move, the
first that moves, the largest shift and each revision's figures. The ECO
revision's ``high_motion_cycles_per_macroblock`` must be below the base's,
and the base's workload trace must still equal the golden trace of
``tests/cases/``.

``make eco_crossing_jitter`` runs ``reset_phases``, ``core_reset``,
``fabric_reset`` and ``eco_resets`` on the patched tree with the lag observer
and the synchronizer jitter of ``make crossing_jitter``, at jitter seeds 1 to
4, and the same runs on a copy without the pointer hold. The patch leaves the
return buffer alone, but it moves the pacing of every run and so the cycles
in which the crossings change. The patched tree must pass every run and the
copy must fail at least one.

``make eco_holds`` runs the workload on the patched tree with a counter bound
into the testbench (``scripts/eco_hold_count.sv``), which prints for each list
the read holds, the reads they delayed and the loader writes of the cycles
they freed.

2 Patches
=========

Each patch is a unified diff against the base, with paths below the
repository's root. The following table lists them.

.. table:: Patches

   ============================= ============================================================
   Patch                         Change
   ============================= ============================================================
   01_loader_priority.patch      lag compare, phase counter and read hold in ``advance_ctrl``,
                                 the hold in the read engine's wait condition
                                 (``read_align``), and its wiring in ``window_fetch``
   02_bench.patch                the ECO's runs and the lag observer in ``window_fetch_tb``
   ============================= ============================================================

The patches apply unchanged, without fuzz, to the RTL of release 1.2, whose
clock gates move the lines around the patched ones in ``advance_ctrl``
(``make eco_tree``). The change's own registers stay on the plain clock,
and the gates that the advance controllers gained keep 1.0 ns of enable
slack for the change's taps (specification, section 8).

The change itself is specified in section 7 of the specification and
section 9 of the interface specification. A further patch is added as its own
file with the next number, and its diff is taken against the tree that the
patches before it give.

3 Gate-level change
===================

``grant_change.tcl`` writes the logic of ``01_loader_priority.patch`` as kit
cells on the base's routed database, for both advance controllers.
``make eco_rev`` runs it within ``flow/eco_functional.tcl``, which places the
new cells, clocks the new flip-flops from existing leaves, gives them the
controller's reset, stitches them into the scan chains and routes the touched
nets. The script names no instance of the base. Registers are found by their
RTL names, ``write_valid`` and ``~needs_advance`` of each bank by the truth
table of a net over the registers that drive it, and ``read_wait`` behind the
data input of the read engine's ``issue_valid`` register. The new flip-flops
carry the names that synthesis gives the patched RTL's registers
(``u_advance_l0.lag_phase[0]$_DFF_PP0_``). The cells of one list are given in
the table below.

.. table:: Cells of the change in one list

   ===================== ================================================ =======
   Part                  Cells                                            Count
   ===================== ================================================ =======
   Lag compare           6 ``xnor2``, 6 ``mux2``, ``nor2b``, ``and2``     14
   Phase counter         ``nor2b``, ``xor2``, ``and2``, 2 flip-flops      5
   Read hold             3 ``and3``, ``or3``, ``nor2b``, ``and3``,        7
                         flip-flop
   Polarity              an inverter where the base has only the          3 or 4
                         complement of ``write_valid`` or
                         ``~needs_advance``
   Read engine's wait    ``or2`` between ``read_wait`` and its loads      1
   ===================== ================================================ =======

``make eco_synth`` synthesizes the patched tree as the base is synthesized,
into ``build/eco/synth``. ``make eco_equivalence`` proves the revision's routed
netlist against the patched RTL in two steps: the RTL against that
synthesized netlist, then the synthesized netlist against the routed one with
registers paired by name. ``make eco_cases`` checks that the proof refuses a
change whose hold is decided at the wrong phase
(``tests/cases/eco_hold_phase_one.tcl``). ``make eco_clock_check``,
``eco_scan_shift`` and ``eco_reset_x`` run the base's own checks on the
revision's routed files.
