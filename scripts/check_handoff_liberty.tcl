# ============================================================================
# check_handoff_liberty.tcl : timing model read back in the timer
# ============================================================================

set view [file tail $::env(CHECK_LIBERTY)]
read_liberty $::env(CHECK_LIBERTY)

set clocks {}
foreach port [get_lib_pins -of_objects [get_lib_cells */$::env(CHECK_TOP)]] {
  if {[get_property $port is_register_clock]} {
    lappend clocks [get_name $port]
  }
}
puts "$view: clock pins $clocks"
if {[lsort $clocks] ne [lsort $::env(CHECK_CLOCKS)]} {
  error "$view: the clock pins are {$clocks}, not {$::env(CHECK_CLOCKS)}"
}

# One instance of the model, for its arcs
set instance [file join $::env(CHECK_WORK) model_instance.v]
set file [open $instance w]
puts $file "module model_instance; $::env(CHECK_TOP) block (); endmodule"
close $file
read_verilog $instance
link_design model_instance

foreach arc $::env(CHECK_ARCS) {
  lassign [split $arc :] from to
  if {![llength [get_timing_edges -from block/$from -to block/$to]]} {
    error "$view: no arc from $from to $to"
  }
  with_output_to_variable edges [list report_edges -from block/$from -to block/$to]
  puts $edges
  if {![regexp {\^ -> \^ (\S+)\s+\^ -> v (\S+)} $edges -> rise fall]} {
    error "$view: no delays from $from to $to"
  }
  puts "$view: $from to $to, rise $rise ns, fall $fall ns (early:late)"
}

set ports [dict create input 0 output 0]
set timed [dict create input 0 output 0]
foreach pin [get_pins block/*] {
  set direction [get_property $pin direction]
  dict incr ports $direction
  if {[llength [get_timing_edges -to $pin]]} {
    dict incr timed $direction
  }
}
puts "$view: [dict get $timed input] of [dict get $ports input] inputs with checks,\
      [dict get $timed output] of [dict get $ports output] outputs with arcs"
