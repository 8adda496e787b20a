# ============================================================================
# grant_change.tcl : loader priority in both advance controllers
# ============================================================================

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# A new gate and the net that it drives. Cell and net take different names,
# which netlist simulators require. A gate given no point is placed later
# among the cells that it connects.
proc gate {name master inputs {point ""}} {
  set cell [new_cell $name $master]
  set net  [new_net ${name}_net]
  connect $cell [concat $inputs [list [[[output_of $cell] getMTerm] getName] $net]]
  if {$point ne ""} {
    put_at $cell $point
  }
  return $net
}

# A net that equivalent_net found, in its own polarity or behind a new
# inverter
proc positive {found name point} {
  lassign $found net inverted
  if {!$inverted} {
    return $net
  }
  gate $name sg13g2_inv_1 [list A $net] $point
}

proc found_name {found} {
  lassign $found net inverted
  expr {$inverted ? "~[$net getName]" : [$net getName]}
}

# New flip-flops keep the RTL's register names with the suffix that synthesis
# gives a register with an asynchronous reset, as read off loaded_pair, so
# that the equivalence checks pair them with the patched RTL's registers.
proc register_name {controller name} {
  regexp {\$.*$} [[register_inst $controller.loaded_pair\[0\]] getName] suffix
  return "[escaped $controller.$name]$suffix"
}

# ----------------------------------------------------------------------------
# Change of each list
# ----------------------------------------------------------------------------

foreach list {0 1} {
  set controller u_advance_l$list
  set engine     u_read_align_l$list
  set loader     u_window_loader.g_list\[$list\].u_list_loader
  set centre     [grant_centre $controller]

  # Lag compare
  # demand > 2 * loaded_pair holds where {0, demand[6:1]} + demand[0] is
  # above loaded_pair. The carry ripples up from demand[0]: at a bit where
  # the two words differ, the bit of demand decides. Bit 6 of the first word
  # is 0.
  set carry [register_q $controller.demand\[0\]]
  for {set bit 0} {$bit < 6} {incr bit} {
    set demand_bit [register_q $controller.demand\[[expr {$bit + 1}]\]]
    set loaded_bit [register_q $controller.loaded_pair\[$bit\]]
    set same  [gate $controller.lag_same_$bit sg13g2_xnor2_1 [list A $demand_bit B $loaded_bit]]
    set carry [gate $controller.lag_carry_$bit sg13g2_mux2_1 [list S $same A0 $demand_bit A1 $carry]]
  }
  set ahead [gate $controller.lag_carry_6 sg13g2_nor2b_1 [list A [register_q $controller.loaded_pair\[6\]] B_N $carry]]
  set lags  [gate $controller.loader_lags sg13g2_and2_1 [list A [register_q $controller.window_valid] B $ahead]]

  # Phase counter
  set phase_low  [new_net [escaped $controller.lag_phase\[0\]]]
  set phase_high [new_net [escaped $controller.lag_phase\[1\]]]
  set hold       [new_net $controller.read_hold]

  set next_low  [gate $controller.lag_phase_next_0 sg13g2_nor2b_1 [list A $phase_low B_N $lags]]
  set carry_low [gate $controller.lag_phase_step_1 sg13g2_xor2_1 [list A $phase_high B $phase_low]]
  set next_high [gate $controller.lag_phase_next_1 sg13g2_and2_1 [list A $lags B $carry_low]]

  # Banks whose in-window beat waits on a read
  # write_valid (a write buffer's count is not 0) and ~needs_advance (the
  # bank's pair is not the pair beyond the window) are taken from the nets
  # of the base that equal them, found by their truth tables over the
  # registers. read_en is the read engine's issue_enable register. Each is
  # tapped where it reaches the grant, and these gates are placed there, so
  # that the grant's nets gain no long wire.
  set banks {}
  foreach bank {0 1 2} {
    set valid_found  [equivalent_net [list count $loader.g_buffer\[$bank\].u_buffer.count] {$count != 0} $centre]
    set window_found [equivalent_net [list pair $controller.bank_pair\[$bank\] beyond $controller.overwrite_pair] \
                        {$pair != $beyond} $centre]
    set reading      [nearest_copy [register_q $engine.issue_enable\[$bank\]] $centre]
    say "$controller bank $bank: write_valid [found_name $valid_found], ~needs_advance [found_name $window_found],\
      read_en [$reading getName]"

    set valid     [positive $valid_found $controller.write_valid_$bank $centre]
    set in_window [positive $window_found $controller.in_window_$bank $centre]
    lappend banks [gate $controller.write_blocked_$bank sg13g2_and3_1 [list A $valid B $in_window C $reading] $centre]
  }
  set blocked [gate $controller.write_blocked sg13g2_or3_1 \
                 [list A [lindex $banks 0] B [lindex $banks 1] C [lindex $banks 2]] $centre]

  # Read hold
  set phase_two [gate $controller.lag_phase_two sg13g2_nor2b_1 [list A $phase_low B_N $phase_high]]
  set next_hold [gate $controller.read_hold_next sg13g2_and3_1 [list A $lags B $phase_two C $blocked]]

  # Flip-flops
  new_flop $controller [register_name $controller lag_phase\[0\]] $next_low $phase_low
  new_flop $controller [register_name $controller lag_phase\[1\]] $next_high $phase_high
  new_flop $controller [register_name $controller read_hold] $next_hold $hold

  # Read engine's wait
  # The issue_valid register takes issue, the complement of read_wait. The
  # gate behind its buffers and inverters drives read_wait or issue to
  # every load, so the hold goes in between that gate and its loads, and
  # beside it. Equivalence with the patched RTL shows that no other copy of
  # read_wait is left.
  set net [[[register_inst $engine.issue_valid] findITerm D] getNet]
  set inverted 0
  while {[is_repeater [[driver_of $net] getInst]]} {
    set repeater [[driver_of $net] getInst]
    if {[string match sg13g2_inv_* [[$repeater getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$repeater findITerm A] getNet]
  }
  set wait_gate [[driver_of $net] getInst]
  set upstream  [split_loads $net $engine.read_wait_base]
  if {$inverted} {
    set held [new_cell $engine.read_wait_held sg13g2_or2_1]
    connect $held [list A $upstream B $hold X $net]
    say "$engine: read_wait is [$net getName] of [$wait_gate getName], ORed with the hold"
  } else {
    set held [new_cell $engine.issue_held sg13g2_nor2b_1]
    connect $held [list A $hold B_N $upstream Y $net]
    say "$engine: issue is [$net getName] of [$wait_gate getName], gated by the hold"
  }
  put_at $held [inst_centre $wait_gate]
}
