..
   ==========================================================================
   01_first_synthesis.rst : first synthesis of the full RTL
   ==========================================================================

=======================================
Run 01: first synthesis of the full RTL
=======================================

1 Run
=====

``make synth`` on commit 03526b6 (``REF_SLOTS`` 8), slow corner, registers
kept. The cell count by unit from ``build/synth/unit_cells.rpt`` is given
below next to the estimates of the architecture.

.. table:: Synthesized cells by unit

   =================== ====== ========= ======== =========
   Unit                Cells  Registers Estimate Ratio
   =================== ====== ========= ======== =========
   return_buffer       7,706  3,180     4,300    1.79
   read_align l0       6,024  2,181     4,000    1.51
   read_align l1       6,003  2,181     4,000    1.50
   fallback_fetch      4,271  877       2,500    1.71
   window_loader       3,424  1,524     4,000    0.86
   pixel_output        3,083  627       2,000    1.54
   top-level glue      2,029  0         --       --
   lookahead           1,635  495       3,500    0.47
   advance_ctrl l1     1,568  326       1,300    1.21
   advance_ctrl l0     1,552  326       1,300    1.19
   SRAM wrappers (7)   1,556  0         300      5.19
   config_regs         1,075  575       2,700    0.40
   cmd_intake          309    131       1,000    0.31
   reset_sync (2)      4      4         --       --
   Total               40,239 12,427    30,900   1.30
   =================== ====== ========= ======== =========

2 Findings
==========

The block is 30% over the estimate before placement. The return buffer
carries a record of every burst whose beats are not yet consumed, so that a
fabric reset can issue the rest again (design review R6). The plan had no line
for these records, which alone take about 4,400 cells. The read engines keep
384 line error flags each, an eight-entry partition queue and a four-row output
queue, and the library has no flip-flop with an enable, so every enabled bit
costs a multiplexer unless its register is clock-gated.

Earlier snapshots of the same units had measured 49,547 cells at 16 slots.
Clock-gated storage in every wide register file, records read only at their
head, a per-beat fallback aligner and narrower descriptors brought that down to
the figure above with the same function and the same bench results.

3 Decision
==========

``REF_SLOTS`` is set to 8, the smallest value the architecture allows, which
removes 443 registers and about 1,700 cells. The block is still about 1.6 times
the planned 31,000 cells as placed (run 02), so the planned size is corrected
to the measured one rather than padded or cut, and the outline is derived from
it at RTL freeze. The limit of 62,000 cells as placed still holds.

The synthesis estimate misses the 8.695 ns clock by 1.32 ns with ideal
clocks on the direct form of the advance loop (``u_advance_l0.table_valid``
to the bank enables and ``bank_beats``), which the restructure of the loop
addresses (run 03). Its figure of -0.50 ns with clock trees belongs to the
path from ``scan_en`` to the SRAM enables, which only the shift mode times.
