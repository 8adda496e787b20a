# ============================================================================
# record_head_past_end.sed : burst record head reset past the last entry
# ============================================================================

s/^\( *\)head_q      <= '0;$/\1head_q      <= INDEX_WIDTH'(DEPTH);/
