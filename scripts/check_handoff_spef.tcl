# ============================================================================
# check_handoff_spef.tcl : parasitics and written constraints read back
# ============================================================================

set view [file tail $::env(CHECK_SPEF)]
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

# A driver may lack parasitics only where its net has no load. An SRAM
# output that nothing reads has no wire, so the extraction writes no net
# for it.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set listing 0
set unloaded 0
set sections 0
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partly]} {
    incr sections
    if {$partly ne "" && $count} {
      puts $report
      error "$view: $count drivers are annotated only in part"
    }
    set listing [expr {$partly eq ""}]
  } elseif {$listing && [regexp {^ (\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }

    # A spare gate's output has no net at all.
    if {![llength $net] || $net eq "NULL"} {
      incr unloaded
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      error "$view: $name drives [llength $loads] loads and has no parasitics"
    }
    incr unloaded
  }
}
if {$sections != 2} {
  error "$view: no annotation report"
}
puts "$view: [llength [get_nets *]] nets, $unloaded drivers without loads or parasitics, none annotated in part"

# The constraints as written, read back on the same netlist
set sdc [file tail $::env(CHECK_SDC)]
read_sdc $::env(CHECK_SDC)
with_output_to_variable setup { report_worst_slack -max -digits 3 }
with_output_to_variable hold { report_worst_slack -min -digits 3 }
if {![regexp {worst slack max (\S+)} $setup -> setup] || ![regexp {worst slack min (\S+)} $hold -> hold]} {
  error "$sdc: no worst slack"
}
puts "$sdc: read with $view, worst setup slack $setup ns, worst hold slack $hold ns"
