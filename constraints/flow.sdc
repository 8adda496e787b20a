# ============================================================================
# flow.sdc : functional timing with the test inputs free
# ============================================================================

# The flow leaves scan_en and test_mode free, so that the shift paths between
# scan flip-flops and the reset paths of test mode are repaired too.
set ::test_inputs_free 1

source [file join [file dirname [info script]] func.sdc]

# test_mode is held in every mode and never switches while the clocks run, so
# paths that start at it are not timed; the reset paths it selects still are.
set_false_path -from [get_ports test_mode]

# scan_en switches only in shift mode, where both clocks run at 40 ns, so its
# paths get four functional cycles for setup, with hold kept at the launch edge.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold  3 -from [get_ports scan_en]

# scan_en is timed to each clock on its own. Its input delay on one clock does
# not make a crossing into the other, so the crossing bound stays off it.
set_false_path -from [get_clocks core_clk]   -through [get_ports scan_en] -to [get_clocks fabric_clk]
set_false_path -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
