# ============================================================================
# eco_hold_any_bank.sed : ECO read hold on any in-window beat, read or not
# ============================================================================

s/^\(  assign write_blocked = |(write_valid & ~needs_advance\) & read_en);/\1);/
