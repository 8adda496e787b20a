# ============================================================================
# eco.tcl : setup repair on the routed database, extracted wires
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Global routing layers and capacities, as the first route had them
source $::env(PRE_GLOBAL_ROUTE_TCL)

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

# Repair after global routing times estimated wires, and the slow corner is
# signed off with the extracted capacitance taken 12% higher (max RC) and the
# fast corner 12% lower (min RC). One path through the luma channel met by
# 0.34 ns on the nominal extraction and missed by 0.20 ns at sign-off.
proc extract_corners {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  set nominal [read_file $::env(RESULTS_DIR)/$stem.spef]
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
      error "eco: $stem.spef has no capacitance unit of 1 PF"
    }
    set file $::env(RESULTS_DIR)/${stem}_$corner.spef
    set channel [open $file w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $file
  }
}

proc read_file {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

extract_corners 5_4_eco_before

puts "eco: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fill comes out so that resized cells and buffers find room, and the nets
# that the repair touches are routed again at the end of the session.
global_route -start_incremental
remove_fillers

# Slew and capacitance are repaired on the extracted wires too, because the
# estimates before routing once let an a221oi_1 drive a 180 um net whose
# slew was 2.74 ns at sign-off, against the limit of 2.51 ns.
repair_design -verbose

# A margin of 0.1 ns covers the change of the wires that are routed again.
repair_timing -setup -setup_margin 0.1 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
filler_placement $::env(FILL_CELLS)
check_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

extract_corners 5_4_eco_after

puts "eco: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/5_route.odb
