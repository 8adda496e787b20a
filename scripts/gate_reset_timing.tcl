# ============================================================================
# gate_reset_timing.tcl : clock gate enables and crossing reset pulses
# ============================================================================

set corner $::env(GATE_CORNER)
set out    $::env(GATE_OUT)

foreach lef $::env(GATE_LEFS) {
  read_lef $lef
}
foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
}
read_def $::env(GATE_DEF)

set ::clock_tree_built 1
set ::MODE func
read_sdc $::env(GATE_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The first corner extracts the routed wires at nominal RC, and the second
# reads that extraction.
if {[info exists ::env(GATE_SPEF)] && $::env(GATE_SPEF) ne ""} {
  read_spef $::env(GATE_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(GATE_RULES)
  write_spef [file join $out nominal.spef]
  read_spef [file join $out nominal.spef]
}

set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc slack_value {pin property} {
  set value [get_property $pin $property]
  if {$value eq "INF" || $value eq "-INF" || $value eq ""} {
    return ""
  }
  return $value
}

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------

set gates   [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]

# A spare clock gate that a metal-only change has opened holds its enable on
# a tie-high cell, so it has no enable to time. The gates of the advance
# controllers read the grant nets, which the metal-only ECO taps, so their
# enables keep the grant path's reserve for the taps.
set grant_floor  1.0
set held_open    0
set grant_setup  ""
set grant_pin    ""
set untimed      0
set worst_setup  ""
set worst_hold   ""
set setup_pin    ""
set hold_pin     ""
foreach pin $enables {
  set gate [get_cells -of_objects $pin]
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[string match spare_clock_*_gate [get_full_name $gate]] && [llength $drivers] == 1 &&
      [get_property [get_cells -of_objects $drivers] ref_name] eq "sg13g2_tiehi"} {
    incr held_open
    continue
  }
  set setup [slack_value $pin slack_max]
  set hold  [slack_value $pin slack_min]
  if {$setup eq "" || $hold eq ""} {
    incr untimed
    continue
  }
  if {[string match u_advance_l* [get_full_name $gate]] && ($grant_setup eq "" || $setup < $grant_setup)} {
    set grant_setup $setup
    set grant_pin   $pin
  }
  if {$worst_setup eq "" || $setup < $worst_setup} {
    set worst_setup $setup
    set setup_pin   $pin
  }
  if {$worst_hold eq "" || $hold < $worst_hold} {
    set worst_hold $hold
    set hold_pin   $pin
  }
}

puts "corner $corner"
puts [format "%-36s %d" "clock gate cells" [llength $gates]]
puts [format "%-36s %d" "enables timed, setup and hold" [expr {[llength $enables] - $untimed - $held_open}]]
puts [format "%-36s %d" "spare gates held open by a tie cell" $held_open]
if {[llength $gates] == 0} {
  fail "no clock gate cell found"
} elseif {$untimed > 0} {
  fail "$untimed clock gate enables have no setup or hold check"
} else {
  puts [format "%-36s %8.3f ns  %s" "worst enable setup slack" $worst_setup [get_full_name $setup_pin]]
  puts [format "%-36s %8.3f ns  %s" "worst enable hold slack" $worst_hold [get_full_name $hold_pin]]
  if {$worst_setup < 0.0 || $worst_hold < 0.0} {
    fail "a clock gate enable misses its check"
  }
  if {$grant_setup ne ""} {
    puts [format "%-36s %8.3f ns  %s" "worst advance controller enable" $grant_setup [get_full_name $grant_pin]]
    if {$corner eq "slow" && $grant_setup < $grant_floor} {
      fail "an advance controller's gate enable keeps under $grant_floor ns for the ECO's taps"
    }
  }
  report_checks -to $setup_pin -path_delay max -digits 3 > [file join $out gate_setup_$corner.rpt]
  report_checks -to $hold_pin -path_delay min -digits 3 > [file join $out gate_hold_$corner.rpt]
}

# ----------------------------------------------------------------------------
# Crossing resets
# ----------------------------------------------------------------------------

# Every asynchronous reset that a domain's peer-running stage reaches is
# formed from registers of that domain's clock alone. A release pulse, where
# one input rises as another falls at one edge, must lie after the removal
# window of that edge and end before the recovery window of the next: the
# removal slack covers its start, and the fall margin its end, which is the
# recovery required time less the latest falling arrival.
foreach {domain running} {
  core   u_return_buffer.u_fabric_reset_in_core.q
  fabric u_return_buffer.u_core_reset_in_fabric.q
} {
  set source [get_pins -of_objects [get_cells "${running}*"] -filter "lib_pin_name == Q"]
  set resets {}
  foreach pin [get_fanout -from $source -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "RESET_B"} {
      lappend resets $pin
    }
  }

  set removal ""
  set recovery ""
  set margin ""
  set widest 0.0
  foreach pin $resets {
    set pin_removal  [slack_value $pin slack_min]
    set pin_recovery [slack_value $pin slack_max_rise]
    if {$pin_removal eq "" || $pin_recovery eq ""} {
      fail "[get_full_name $pin] has no recovery or removal check"
      continue
    }
    set rise_early [get_property $pin arrival_min_rise]
    set rise_late  [get_property $pin arrival_max_rise]
    set fall_late  [get_property $pin arrival_max_fall]
    set pin_margin [expr {$rise_late + $pin_recovery - $fall_late}]
    if {$removal eq "" || $pin_removal < $removal} {
      set removal $pin_removal
    }
    if {$recovery eq "" || $pin_recovery < $recovery} {
      set recovery $pin_recovery
    }
    if {$margin eq "" || $pin_margin < $margin} {
      set margin $pin_margin
    }
    if {$fall_late - $rise_early > $widest} {
      set widest [expr {$fall_late - $rise_early}]
    }
  }

  puts [format "%-36s %d" "$domain crossing reset pins" [llength $resets]]
  if {[llength $resets] == 0} {
    fail "no reset pin found behind $running"
    continue
  }
  if {$removal eq ""} {
    continue
  }
  puts [format "%-36s %8.3f ns" "  worst removal slack" $removal]
  puts [format "%-36s %8.3f ns" "  worst recovery slack" $recovery]
  puts [format "%-36s %8.3f ns" "  worst fall margin" $margin]
  puts [format "%-36s %8.3f ns" "  widest release pulse" $widest]
  if {$removal < 0.0 || $recovery < 0.0 || $margin < 0.0} {
    fail "a release pulse of the $domain crossing reset can meet a clock edge"
  }
}

if {$failures > 0} {
  puts "gate_reset_timing: FAIL at the $corner corner, $failures failures"
  exit 1
}
puts "gate_reset_timing: PASS at the $corner corner"
