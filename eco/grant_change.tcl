# ============================================================================
# grant_change.tcl : loader priority in both advance controllers
# ============================================================================

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# A spare gate of the given type and the net that it drives. Cell and net
# take different names, which netlist simulators require. The spare is the
# nearest unused one of its type to the point.
proc gate {name type inputs point {prefix spare_}} {
  set cell [spare_cell $name $type $point $prefix]
  set net  [new_net ${name}_net]
  connect $cell [concat $inputs [list [[[output_of $cell] getMTerm] getName] $net]]
  return $net
}

# A net that equivalent_net found, in its complement: the net itself where
# it was found inverted, else behind a spare inverter
proc complement {found name point prefix} {
  lassign $found net inverted
  if {$inverted} {
    return $net
  }
  gate $name inv_1 [list A $net] $point $prefix
}

# Centre of the cell on a net nearest to a point, where a tap is short
proc tap_point {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set centre [inst_centre [$iterm getInst]]
    if {$best eq "" || [manhattan $centre $point] < [manhattan $best $point]} {
      set best $centre
    }
  }
  return $best
}

proc found_name {found} {
  lassign $found net inverted
  expr {$inverted ? "~[$net getName]" : [$net getName]}
}

# ----------------------------------------------------------------------------
# Change of each list
# ----------------------------------------------------------------------------

# The logic is mapped onto the spare types: inverter, NAND2, NOR2, A22OI,
# XNOR2, MUX2 and the scan flip-flop.
foreach list {0 1} {
  set controller u_advance_l$list
  set engine     u_read_align_l$list
  set loader     u_window_loader.g_list\[$list\].u_list_loader
  set centre     [grant_centre $controller]
  set own        spare_a$list

  # Flip-flops, whose outputs the logic reads
  set phase_low  [spare_flop $controller $controller.lag_phase\[0\]]
  set phase_high [spare_flop $controller $controller.lag_phase\[1\]]
  set hold       [spare_flop $controller $controller.read_hold]

  # Lag compare
  # demand > 2 * loaded_pair holds where {0, demand[6:1]} + demand[0] is
  # above loaded_pair. The carry ripples up from demand[0]: at a bit where
  # the two words differ, the bit of demand decides. Bit 6 of the first word
  # is 0.
  set carry [register_q $controller.demand\[0\]]
  for {set bit 0} {$bit < 6} {incr bit} {
    set demand_bit [register_q $controller.demand\[[expr {$bit + 1}]\]]
    set loaded_bit [register_q $controller.loaded_pair\[$bit\]]
    set same  [gate $controller.lag_same_$bit xnor2_1 [list A $demand_bit B $loaded_bit] $centre $own]
    set carry [gate $controller.lag_carry_$bit mux2_1 [list S $same A0 $demand_bit A1 $carry] $centre $own]
  }
  set valid_carry [gate $controller.lag_valid_carry nand2_1 [list A [register_q $controller.window_valid] B $carry] $centre $own]
  set lags        [gate $controller.loader_lags nor2_1 [list A $valid_carry B [register_q $controller.loaded_pair\[6\]]] $centre $own]
  set lags_n      [gate $controller.loader_lags_n inv_1 [list A $lags] $centre $own]

  # Phase counter
  set phase_same [gate $controller.lag_phase_same xnor2_1 [list A $phase_high B $phase_low] $centre $own]
  set next_low   [gate $controller.lag_phase_next_0 nor2_1 [list A $lags_n B $phase_low] $centre $own]
  set next_high  [gate $controller.lag_phase_next_1 nor2_1 [list A $lags_n B $phase_same] $centre $own]

  # Banks whose in-window beat waits on a read
  # write_valid (a write buffer's count is not 0) and ~needs_advance (the
  # bank's pair is not the pair beyond the window) are taken from the nets
  # of the base that equal them, found by their truth tables over the
  # registers. read_en is the read engine's issue_enable register. Each is
  # tapped where it reaches the grant.
  set waiting {}
  set reading {}
  foreach bank {0 1 2} {
    set valid_found  [equivalent_net [list count $loader.g_buffer\[$bank\].u_buffer.count] {$count != 0} $centre]
    set window_found [equivalent_net [list pair $controller.bank_pair\[$bank\] beyond $controller.overwrite_pair] \
                        {$pair != $beyond} $centre]
    lappend reading [nearest_copy [register_q $engine.issue_enable\[$bank\]] $centre]
    say "$controller bank $bank: write_valid [found_name $valid_found], ~needs_advance [found_name $window_found],\
      read_en [[lindex $reading end] getName]"

    set valid_point  [tap_point [lindex $valid_found 0] $centre]
    set window_point [tap_point [lindex $window_found 0] $centre]
    set valid_n      [complement $valid_found $controller.write_valid_n_$bank $valid_point $own]
    set in_window_n  [complement $window_found $controller.in_window_n_$bank $window_point $own]
    lappend waiting  [gate $controller.beat_waiting_$bank nor2_1 [list A $valid_n B $in_window_n] \
                       [centre [concat $valid_point $window_point]] $own]
  }
  set idle_01 [gate $controller.write_idle_01 a22oi_1 [list A1 [lindex $waiting 0] A2 [lindex $reading 0] \
                                                             B1 [lindex $waiting 1] B2 [lindex $reading 1]] $centre $own]
  set idle_2  [gate $controller.write_idle_2 nand2_1 [list A [lindex $waiting 2] B [lindex $reading 2]] $centre $own]
  set blocked [gate $controller.write_blocked nand2_1 [list A $idle_01 B $idle_2] $centre $own]

  # Read hold
  set lags_high  [gate $controller.lags_at_high nand2_1 [list A $lags B $phase_high] $centre $own]
  set phase_two  [gate $controller.lag_phase_two nor2_1 [list A $lags_high B $phase_low] $centre $own]
  set hold_n     [gate $controller.read_hold_n nand2_1 [list A $phase_two B $blocked] $centre $own]
  set next_hold  [gate $controller.read_hold_next inv_1 [list A $hold_n] $centre $own]

  # Flip-flop inputs
  foreach {register next} [list lag_phase\[0\] $next_low lag_phase\[1\] $next_high read_hold $next_hold] {
    connect [dict get $::spare_of $controller.$register] [list D $next]
  }

  # Read engine's wait
  # The issue_valid register takes issue, the complement of read_wait. The
  # gate behind its buffers and inverters drives read_wait or issue to
  # every load, so the hold goes in between that gate and its loads, on the
  # spares beside it. Equivalence with the patched RTL shows that no other
  # copy of read_wait is left.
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
  set point     [inst_centre $wait_gate]
  set upstream  [split_loads $net $engine.read_wait_base]
  if {$inverted} {
    set wait_n [gate $engine.read_wait_held_n nor2_1 [list A $upstream B $hold] $point spare_e$list]
    set held   [spare_cell $engine.read_wait_held inv_1 $point spare_e$list]
    connect $held [list A $wait_n Y $net]
    say "$engine: read_wait is [$net getName] of [$wait_gate getName], ORed with the hold"
  } else {
    set issue_n [gate $engine.issue_base_n inv_1 [list A $upstream] $point spare_e$list]
    set held    [spare_cell $engine.issue_held nor2_1 $point spare_e$list]
    connect $held [list A $issue_n B $hold Y $net]
    say "$engine: issue is [$net getName] of [$wait_gate getName], gated by the hold"
  }
}
