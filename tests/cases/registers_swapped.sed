# ============================================================================
# registers_swapped.sed : list 0's phase registers swapped in the ECO's map
# ============================================================================

s/ u_advance_l0\.lag_phase\[0\]$/ u_advance_l0.lag_phase[swap]/
s/ u_advance_l0\.lag_phase\[1\]$/ u_advance_l0.lag_phase[0]/
s/ u_advance_l0\.lag_phase\[swap\]$/ u_advance_l0.lag_phase[1]/
