# ============================================================================
# round_robin_remainder.sed : the round robin as a 2-bit signed remainder reads it
# ============================================================================

# (int'(turn) + 0) % 3 taken in two signed bits is always 0, so the ring
# whose turn it is never goes first, and ring 1 at turn 1 and ring 2 at
# turn 2 are never granted.
s/2'd1:    grant = candidates\[1\] ? 3'b010 : (candidates\[2\] ? 3'b100 : (candidates\[0\] ? 3'b001 : 3'b000));/2'd1:    grant = candidates[0] ? 3'b001 : (candidates[2] ? 3'b100 : 3'b000);/
s/2'd2:    grant = candidates\[2\] ? 3'b100 : (candidates\[0\] ? 3'b001 : (candidates\[1\] ? 3'b010 : 3'b000));/2'd2:    grant = candidates[0] ? 3'b001 : (candidates[1] ? 3'b010 : 3'b000);/
