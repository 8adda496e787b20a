# ============================================================================
# export_layout.tcl : DEF and netlists of a router database
# ============================================================================

read_db $::env(EXPORT_DB)

write_def $::env(EXPORT_DEF)
write_verilog $::env(EXPORT_NETLIST)

# Equivalence copy without the scan outputs, which the reference lacks
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EXPORT_EQUIVALENCE_NETLIST)
