# ============================================================================
# assertions_in_capture.sed : configuration assertions judged in scan capture
# ============================================================================

s/disable iff (!rst_n || scan_en || test_mode)/disable iff (!rst_n || scan_en)/
