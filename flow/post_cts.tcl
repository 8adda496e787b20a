# ============================================================================
# post_cts.tcl : port budgets on the built tree, then timing repair
# ============================================================================

# The port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
source $::env(WINDOW_FETCH_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
