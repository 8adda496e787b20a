..
   ==========================================================================
   12_metal_eco.rst : the functional ECO as a metal-only change
   ==========================================================================

==================================================
Run 12: the functional ECO as a metal-only change
==================================================

1 Change
========

The patch in ``eco/``, the patched RTL and the ECO's bench are those of
release 1.0. ``eco/grant_change.tcl`` now maps the change onto the spare
types of the specification's section 6.4, and ``flow/eco_functional.tcl``
takes for each gate the nearest free spare of its type on the routed base
of run 11, moves only connections and routes the touched nets again. The
stage ran on four threads in about three minutes.

Three faults were found and fixed on the way, each in the stage's own
report before any sign-off.

* The first build took list 1's wait term 143 um from its gate, because
  repair had rebuilt the gate away from its islands (spare-cell review case P3). The
  base now fixes the gate beside them (run 11).
* The spares' island names were matched against database handles instead
  of instance names, so one controller gate took a read engine's spare. The
  match now reads the names, and every controller gate takes a spare of its
  own grant islands (33 in list 0, 34 in list 1).
* The first whole sign-off counted 15 cells removed: tie cells whose loads
  the ECO had all taken were left without a net, and the sign-off netlist
  drops such a cell. They now keep their net, with no load, and the frozen
  check counts 0 cells added, removed, moved or resized.

The stage's report of the final ECO gives::

   after the change: setup 0.353 ns, hold 0.108 ns, setup TNS 0.000 ns
   fill cells: 161168 in the base, 161168 now, 0 changed
   cells added 0, moved 0, resized 0, removed 0; nets rerouted 169

The spares taken are given in the table below. The change took 71 of the
base's 1,119 spare gates and flip-flops.

.. table:: Spares taken by the ECO

   ============= ========== ========== ============
   Type          List 0     List 1     Both
   ============= ========== ========== ============
   XNOR2         7          7          14
   MUX2          6          6          12
   NAND2         5          5          10
   NOR2          8          8          16
   INV           5          6          11
   A22OI         1          1          2
   Flip-flop     3          3          6
   ============= ========== ========== ============

Each list's three taps of ``needs_advance`` were found as in release 1.0,
two positive in list 0 and all three in list 1. Every spare taken lies
within 94 um of its point, the grant centre or the tap.

2 Proof
=======

``make eco_equivalence`` proves the routed netlist equal to the patched RTL
in two steps, as in release 1.0. The first proves the patched tree's
synthesized netlist against the RTL. The second pairs that netlist with a
copy of the routed one register by register, in which the six spare
flip-flops take their RTL registers' names from the ECO stage's map and the
109 unused spare flip-flops are left out with their outputs at 0. Both end
EQUIVALENT. Without that copy the second step ended INCONCLUSIVE, with the
unused spares as registers without a partner. The sign-off command's
equivalence of the routed netlist with the synthesized patched RTL needs no
setting and passes.

``make eco_cases`` sees the stage refuse a change that resizes a clock
buffer, and the proof refuse a change that holds at phase 1 and a map that
swaps list 0's two phase registers (``u_advance_l0.lag_phase[0]`` and
``[1]`` differ).

3 Sign-off
==========

The first whole sign-off of the revision, with the tie cells left open,
ended::

   SIGNOFF FAIL window_fetch-eco (not signed off): 28 passed; failed: goals,
   record; open: mutants; not applicable: rebuilt, levels, faults

The goal of 0 cells changed failed on the 15 tie cells, and the record
check on the retired figure ``eco_cells_added_or_moved`` and on power
(59.6 mW against the 58.1 mW of release 1.0). After the fix,
``signoff run signoff/window_fetch_eco.toml --only frozen,structure,goals``
passes the frozen check (base layers, placement, clock tree, pins, pin
order, outline, and TopVia1 to TopMetal2 unchanged) and the structure
check, and gives ``eco_cells_changed=0``. The whole sign-off of the fixed
revision is that of the release run (run 13).

The table compares the first whole sign-off with release 1.0's ECO revision
(run 10). Its layout differs from the final one only in the tie nets that
were left open.

.. table:: The ECO on spares against the ECO of release 1.0

   ======================================== ================ ================
   Figure                                   Run 10           Run 12
   ======================================== ================ ================
   Cells added, removed, moved, resized     61, 0, 0, 0      0, 15, 0, 0
                                                             (0, 0, 0, 0 after
                                                             the fix)
   Nets rerouted (sign-off)                 302              311
   Setup slack, worst                       0.463 ns         0.330 ns
   Hold slack, worst                        0.099 ns         0.086 ns
   Power, workload                          58.1 mW          59.6 mW
   Workload, cycles a macroblock            357.4            357.4
   High motion, cycles a macroblock         407.8            407.8
   Window-hit latency, cycles               11               11
   DRC, LVS, antenna, router faults         none             none
   ======================================== ================ ================

``make eco_own_checks`` passed on the revision: the clock check at both
corners, the scan shift through all eight chains (12,578 flip-flops, the
same chains as the base's) and the four-state reset check. ``make handoff``
wrote and read back the views of both revisions, with the 497 signal pins
the same in both, and lists 71 of the 1,119 spares as used in the ECO
revision.
