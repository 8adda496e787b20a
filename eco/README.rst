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

   ====================== ================================ ============================================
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

The change itself is specified in section 7 of the specification and
section 9 of the interface specification. A further patch is added as its own
file with the next number, and its diff is taken against the tree that the
patches before it give.
