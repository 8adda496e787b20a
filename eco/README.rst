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
controllers, checks the phase counter and the hold against the rules of
section 7.3 of the specification in every cycle of every run, and times the
resets and the latency probes by the phase counter. The netlists and the
base RTL do not have these registers, so the sign-off command runs the same
runs without the define.

``make eco_bench`` runs every entry of the revision's ``design.json`` on the
patched tree with ``OBSERVE_LAG`` defined, four at a time, and prints each
run's result and figures. It then runs ``eco_lag_threshold`` with the base
RTL under the ECO's testbench and with the patched RTL, and requires every
pixel-port transfer before the end of the stretch one column short of the
threshold in the same cycle in both.

``make eco_trace`` runs the workload and the high-motion stretch
(``high_motion``) with ``+trace`` on both revisions. ``scripts/trace_delta.py``
requires the same transfers in order, tag and data, and reports the number of
transfers that move, the first that moves, the largest shift and each
revision's figures. The ECO revision's ``high_motion_cycles_per_macroblock``
must be below the base's, and the base's workload trace must still equal the
golden trace of ``tests/cases/``.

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

The change itself is specified in section 7 of the specification and
section 9 of the interface specification. A further patch is added as its own
file with the next number, and its diff is taken against the tree that the
patches before it give.
