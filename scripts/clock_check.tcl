# ============================================================================
# clock_check.tcl : insertion delay and skew at every clock pin
# ============================================================================

set insertion_limit 2.7
set skew_limit      0.6
set corner          $::env(CLOCK_CORNER)

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
set ::MODE func
read_sdc $::env(CLOCK_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A routed layout is extracted. A placed one, such as a test case, is timed on
# wires estimated from placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CLOCK_RULES)
  set spef [file join $::env(CLOCK_OUT) $corner.spef]
  write_spef $spef
  read_spef $spef
} else {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
}

# Insertion delay and skew belong to the tree, so the variation derates of the
# constraints, which the timing checks apply on top, are taken off here.
unset_timing_derate

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc pin_line {pin arrival} {
  format "  %-70s %7.3f ns" [get_full_name $pin] $arrival
}

set failures 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {$clock_name ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
    lappend sinks [list [get_property $pin arrival_max_rise] $pin]
  }
  if {![llength $sinks]} {
    puts "FAIL: $clock_name reaches no register or SRAM clock pin"
    incr failures
    continue
  }
  set sinks [lsort -real -index 0 $sinks]

  set sum 0.0
  set memories {}
  foreach sink $sinks {
    lassign $sink arrival pin
    set sum [expr {$sum + $arrival}]
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
      lappend memories $sink
    }
  }
  set earliest  [lindex $sinks 0 0]
  set latest    [lindex $sinks end 0]
  set mean      [expr {$sum / [llength $sinks]}]
  set insertion $latest
  set skew      [expr {$latest - $earliest}]

  puts [format "%s at %s: %d clock pins, %d of SRAMs" $clock_name $corner [llength $sinks] [llength $memories]]
  puts [format "  insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), mean arrival %.3f ns" \
    $insertion $insertion_limit $skew $skew_limit $mean]
  puts "  earliest:"
  foreach sink [lrange $sinks 0 2] {
    puts [pin_line [lindex $sink 1] [lindex $sink 0]]
  }
  puts "  latest:"
  foreach sink [lrange $sinks end-2 end] {
    puts [pin_line [lindex $sink 1] [lindex $sink 0]]
  }
  if {[llength $memories]} {
    puts "  SRAM clock pins:"
    foreach sink $memories {
      puts [pin_line [lindex $sink 1] [lindex $sink 0]]
    }
  }

  if {$insertion > $insertion_limit} {
    puts [format "FAIL: %s insertion delay %.3f ns at %s is over %.1f ns" $clock_name $insertion $corner $insertion_limit]
    incr failures
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL: %s skew %.3f ns at %s is over %.1f ns" $clock_name $skew $corner $skew_limit]
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "clock_check: $failures failures in $::env(CLOCK_DEF) at $corner"
  exit 1
}
puts "clock_check: $::env(CLOCK_DEF) passes at $corner"
