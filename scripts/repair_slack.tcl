# ============================================================================
# repair_slack.tcl : worst setup slack through each repair buffer
# ============================================================================

foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design window_fetch
read_spef $::env(SLACK_SPEF)
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3

set out [open $::env(SLACK_OUT) w]
set pattern {^(hold|fanout|load_slew|rebuffer|split|input|output|max_cap|max_length|wire|remap|repair)[0-9]+$}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {![regexp $pattern $name] && ![string match sg13g2_dlygate* $cell]} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    puts $out "$name $slack"
  }
}
close $out
