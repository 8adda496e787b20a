..
   ==========================================================================
   23_test_mode.rst : assertions off in test mode, RTL checks of both
   ==========================================================================

=================================================================
Run 23: assertions off in test mode, RTL checks of both revisions
=================================================================

1 Change
========

In a scan capture pulse ``scan_en`` is low, ``test_mode`` stays high and
both resets are released (interface, section 8; integration notes, section
5). The RTL's assertions were written ``disable iff (!rst_n || scan_en)``,
so at a capture pulse they judged whatever the shift had loaded. 9d350b3
adds ``test_mode`` to the disable condition of all 61 assertions with a
reset condition, in every unit and in the two that the ECO patch adds;
specification 5.4 gives the condition as built. 6227716 adds the bench run
``scan_capture``.

2 The run against the fault
===========================

``scan_capture`` shifts 200 core cycles with both resets released and
random ``scan_in`` and command words, holds both clocks low, drops
``scan_en``, pulses ``core_clk`` alone and then ``fabric_clk`` alone, shifts
50 more cycles, and then runs the resets, the end of test mode and the
functional traffic of ``scan_assertions``, with every assertion on. The
bench counts each clock's rising edges at its monitors during each pulse:
1 and 0, then 0 and 1.

``make scan_capture`` runs it on both revisions with ``REF_SLOTS`` 8 and 16.
Run on the tree of d1499eb with the new bench:

::

   FAIL base_8   10 failed assertions at 1804.420 ns, the core_clk pulse:
                 config_regs.sv:245, 248 (a_window_slot_range, a_window_copies), advance_ctrl.sv:621,
                 fallback_fetch.sv:790, 796, 799, 803, return_buffer.sv:561, 563
   FAIL base_16  9, the same without a_window_slot_range, which 16 slots cannot fail
   FAIL eco_8    10, the same with advance_ctrl.sv:653 for 621
   FAIL eco_16   9

On 6227716 all four pass, with both pulses logged. With the capture pulses
left out of the run (a local edit, removed again), the RTL before the change
fired nothing with 8 or 16 slots; seeds 2 to 5 fired 5 to 11 assertions each
at the core_clk pulse before the change, and none after it. No assertion of
``fabric_clk``'s logic fired at its pulse in seeds 1 to 5, with the AXI
model idle during test mode, so the run does not show the fault on the
fabric side; the mend is the same there. ``make mend_cases`` fails the run on a copy of ``config_regs``
with ``test_mode`` taken out of its two disable conditions
(``a_window_slot_range`` and ``a_window_copies`` fire), and ``scan_assertions``
on a copy with neither ``scan_en`` nor ``test_mode`` in them. Every other
run's log is the same as with the earlier bench, and
``make trace_compare`` gives 32,832 transfers equal cycle for cycle.

3 Netlists
==========

Assertions are not synthesized. Synthesis of the changed RTL writes run
22's netlists byte for byte, for the base and for the patched tree; the
reports differ only in run time, memory, the uniquified names of two units
and the warnings' line numbers. Against run 22's routed netlists, rebuilt
from d1499eb with DEFs equal to run 22's record (MD5
``f5b512edffa6505056e70450ffe94629`` and ``ea3a4750196f268bb79ff4760c878a56``),
the changed RTL is proved equivalent to its synthesized netlist and that
netlist register by register to the routed one, on both revisions, and a
copy of the routed base with one AND gate made an OR is refused. The layout
flow run from the changed RTL (``make eco_rev``) wrote both DEFs byte for
byte as run 22's, and ``make equivalence`` and ``make eco_equivalence`` on
it passed. ``tools/test_mode_equivalence.rst`` holds the excerpts. No new
layout was made: the layouts, and every figure of run 22's record that comes
from them, are those of this commit.

4 Sign-off command, RTL checks
==============================

``signoff run`` with ``--only design,bench,coverage,mutants``, ``-j 7``, on
the working copy of 6227716, both revisions side by side on a quiet machine:

::

   window_fetch
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 64 s
   OPEN  mutants      1 of 2 items passed, 295 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
         survivors: advance_ctrl.sv:333, axi_read_master.sv:205, sram_2p_256x32.sv:28,
                    fallback_fetch.sv:639, advance_ctrl.sv:231; control: list_loader.sv:380
   SIGNOFF PARTIAL window_fetch (not signed off): 3 passed; open: mutants

   window_fetch-eco
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 69 s
   OPEN  mutants      1 of 2 items passed, 236 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
         survivors: advance_ctrl.sv:334, axi_read_master.sv:205, sram_2p_256x32.sv:28,
                    fallback_fetch.sv:639, fallback_fetch.sv:657; control: list_loader.sv:380
   SIGNOFF PARTIAL window_fetch-eco (not signed off): 3 passed; open: mutants

.. table:: RTL figures of run 23 against run 22

   ================================== =========== =========== =========== ===========
   Figure                             Run 23,     Run 23,     Run 22,     Run 22,
                                      base        ECO         base        ECO
   ================================== =========== =========== =========== ===========
   Workload, cycles a macroblock      368.0       357.4       368.0       357.4
   B rows, cycles a macroblock        407.4       397.7       407.4       397.7
   4x4 stretch, cycles a macroblock   430.1       430.5       430.1       430.5
   High motion, cycles a macroblock   420.3       407.8       420.3       407.8
   Hit latency, cycles                11          11          11          11
   Coverage, lines                    100%        100%        100%        100%
   Coverage, branches                 98.9%       99.2%       98.9%       99.2%
                                      (608/615)
   Mutants, all and control           25 and 19   25 and 19   25 and 19   25 and 19
   Bench runs, seconds in all         23.0        25.6        61.9        65.3
   ================================== =========== =========== =========== ===========

The gate-level runs of the bench on run 22's routed netlists, which the
current commit rebuilds, with the new run in its entry (``--only gatesim``,
``-j 7``, both revisions side by side):

::

   window_fetch       PASS  gatesim      24 of 24 items passed, 884 s
   window_fetch-eco   PASS  gatesim      24 of 24 items passed, 942 s

The survivors are run 22's, each one line lower for the port added above
it; ``fallback_fetch.sv:657`` is set aside on the base and a survivor on the
ECO revision, as in run 22. ``signoff/pending`` gives their reasons. The
bench's time fell under the 40 s aim because the machine was not shared;
the new run adds under a second.

CI (``.ci/run`` with an empty ``HOME`` on a clean clone of 6776935) passed
19 of 19 steps in 10 min 20 s, ``scan_capture`` (four runs) and
``mend_cases`` (four copies refused) among them.

5 Not run
=========

The whole sign-off of either revision was not run again, nor ``make
signoff``: the layouts are run 22's byte for byte (section 3), and run 22's
record gives their checks.
