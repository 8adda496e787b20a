# ============================================================================
# report_timing.tcl : slow-corner paths of a placed DEF
# ============================================================================

foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_def $::env(TIMING_DEF)
read_sdc $::env(TIMING_SDC)

source $::env(TIMING_RC)
estimate_parasitics -placement

# Nets such as the resets reach thousands of pins before the flow's electrical
# repair, which this session does first so that the paths show the logic.
repair_design
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 10 -digits 3
