# ============================================================================
# assertions_in_shift.sed : configuration assertions judged during scan shift
# ============================================================================

s/disable iff (!rst_n || scan_en)/disable iff (!rst_n)/
