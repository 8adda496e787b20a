# ============================================================================
# round_robin_past_end.sed : round robin reads a candidate past the third ring
# ============================================================================

s/if (candidates\[(int'(turn) + k) % RINGS\])/if (candidates[int'(turn) + k])/
