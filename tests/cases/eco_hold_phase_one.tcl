# ============================================================================
# eco_hold_phase_one.tcl : ECO change that holds at the wrong phase
# ============================================================================

# The change of eco/ with list 0's hold decided at lag_phase 1 instead of 2.
# The revision's equivalence with the patched RTL must refuse it.
source [file join [file dirname [info script]] .. .. eco grant_change.tcl]

set phase_low  [[[dict get $spare_of u_advance_l0.lag_phase\[0\]] findITerm Q] getNet]
set phase_high [[[dict get $spare_of u_advance_l0.lag_phase\[1\]] findITerm Q] getNet]
connect [dict get $spare_of u_advance_l0.lags_at_high] [list B $phase_low]
connect [dict get $spare_of u_advance_l0.lag_phase_two] [list B $phase_high]
