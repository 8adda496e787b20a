# ============================================================================
# eco_hold_phase_one.tcl : ECO change that holds at the wrong phase
# ============================================================================

# The change of eco/ with list 0's hold decided at lag_phase 1 instead of 2.
# The revision's equivalence with the patched RTL must refuse it.
source [file join [file dirname [info script]] .. .. eco grant_change.tcl]

set phase_two [$block findInst u_advance_l0.lag_phase_two]
set low       [[$phase_two findITerm A] getNet]
set high      [[$phase_two findITerm B_N] getNet]
connect $phase_two [list A $high B_N $low]
