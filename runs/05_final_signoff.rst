..
   ==========================================================================
   05_final_signoff.rst : whole sign-off on the final clock tree
   ==========================================================================

==============================================
Run 05: whole sign-off on the final clock tree
==============================================

1 Run
=====

``make finish clock_check`` from a clean build of commit 4225d44 (6 min 14 s
from synthesis to GDS on eight threads), then ``signoff run
signoff/window_fetch.toml -j 10 --record`` (37 min 45 s), ``make scan_shift
reset_x`` and ``make own_cases``.

2 Results
=========

The sign-off run passed 27 checks and left one open, ``mutants``, which
stands in ``signoff/pending``::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  mutants      1 of 2 items passed, 1754 s
    PASS  ir           2 of 2 items passed, 1900 s
    PASS  lvs          12 of 12 items passed, 2117 s
    PASS  drc          3 of 3 items passed, 2251 s
    SIGNOFF OPEN window_fetch (not signed off): 27 passed; open: mutants

The table compares its figures with run 04, whose layout differed only in
the clock tree.

.. table:: Sign-off figures of runs 04 and 05

   =================== =============== ===============
   Figure              Run 04          Run 05
   =================== =============== ===============
   setup_slack_ns      0.315           0.619
   hold_slack_ns       0.064           0.053
   placed_cells        --              55,641
   cell_area_um2       1,200,900       1,210,200
   utilisation_pct     --              53.8
   power_mw            55.4            56.5
   ir_drop_pct         0.091           0.089
   router_violations   0               0
   =================== =============== ===============

The project's own checks gave the results below.

.. table:: Checks of the project's own on 4225d44

   ===================== ===============================================================
   Check                 Result
   ===================== ===============================================================
   clock_check           core_clk 2.270 ns insertion and 0.325 ns skew at slow, 1.109
                         and 0.155 ns at fast; fabric_clk 1.431 and 0.132 ns at slow,
                         0.692 and 0.062 ns at fast: pass
   scan_shift            12,457 flip-flops in 8 chains pass the pattern: pass
   reset_x               pix_tag[9:8] unknown in 262 samples after reset: fail
   own_cases             a skewed clock, a cut chain and an unreset pix_valid are each
                         refused: pass
   trace_compare         32,832 transfers equal to the golden trace: pass
   ===================== ===============================================================

3 Diagnosis
===========

The tag's list bits come from the output register, which loads the head of
the order queue in cycles when ``pix_valid`` is low. The queue's storage has
no reset, so those two bits are unknown until the first partition arrives,
although ``pix_valid``, ``cmd_ready``, ``m_axi_arvalid`` and
``m_axi_rready`` are known from reset on. It needs a change to
``pixel_output`` after freeze, with this failing check as its reason, and
stands in ``signoff/pending`` until then. The lock check was not applicable,
because the run was made in a copy of the repository.
