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
and no fuzz, so a patch that no longer matches the base stops the build.
``make eco_bench`` then runs every bench run of ``design.json`` on the
patched tree and prints each run's result and figures.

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
   ============================= ============================================================

The change itself is specified in section 7 of the specification and
section 9 of the interface specification. A further patch is added as its own
file with the next number, and its diff is taken against the tree that the
patches before it give.
