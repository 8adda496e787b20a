# ============================================================================
# assertions_in_shift.sed : configuration assertions judged in test mode
# ============================================================================

s/disable iff (!rst_n || scan_en || test_mode)/disable iff (!rst_n)/
