# ============================================================================
# drop_scan_out.tcl : netlist copy without the scan outputs
# ============================================================================

# The equivalence reference has no scan outputs, which synthesis ties low and
# the layout drives from the chains.
foreach lef $::env(DROP_LEFS) {
  read_lef $lef
}
foreach lib $::env(DROP_LIBS) {
  read_liberty $lib
}
read_verilog $::env(DROP_NETLIST)
link_design window_fetch

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(DROP_OUTPUT)
