# ============================================================================
# post_cts.tcl : SRAM clock pins, port budgets, then timing repair
# ============================================================================

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port above a net, and whether a clock gate lies between
proc clock_source {net} {
  set gated 0
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gated]
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Nets one level above the leaves, not behind a gate, with room under the
# fanout limit of 8
set fanout 8
set parents {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set loads 0
  set leaf_buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL" && [is_leaf [$output getNet]]} {
        lappend leaf_buffers $inst
      }
    }
  }
  if {![llength $leaf_buffers] || $loads >= $fanout} continue
  lassign [clock_source $net] port gated
  if {$gated} continue
  lappend parents [list $net $port $loads $leaf_buffers]
}

# Each SRAM clock pin gets a buffer of its own at the pin, driven from the
# net that drives the leaf buffer nearest the pin. The pin is then clocked
# one buffer below that net, as the registers around it are. Hung straight
# on a leaf, two pins shared a weak leaf 300 um away and saw 0.6 ns slews.
set clearance [expr {8 * [$block getDbUnitsPerMicron]}]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name clock
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  lassign [centre_of [$iterm getBBox]] pin_x pin_y

  set best ""
  set best_distance 0
  foreach parent $parents {
    lassign $parent net port loads leaf_buffers
    if {$port ne $clock || $loads >= $fanout} continue
    foreach leaf_buffer $leaf_buffers {
      lassign [centre_of [$leaf_buffer getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $parent $leaf_buffer]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 951 "$inst_name/$pin_name finds no net of $clock with room above a leaf"
  }
  lassign $best parent leaf_buffer
  set parent_net [lindex $parent 0]

  # The buffer stands outside the macro's edge in front of the pin.
  set stem   [string map {. _} "${inst_name}_${pin_name}"]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "${stem}_buffer"]
  set net    [odb::dbNet_create $block $stem]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm X] connect $net
  $iterm connect $net
  set macro_box [$macro getBBox]
  if {$pin_y > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
    set y [expr {[$macro_box yMax] + $clearance}]
  } else {
    set y [expr {[$macro_box yMin] - $clearance - [[$buffer getMaster] getHeight]}]
  }
  $buffer setLocation $pin_x $y
  $buffer setPlacementStatus PLACED

  set index [lsearch -exact $parents $parent]
  lset parents $index 2 [expr {[lindex $parent 2] + 1}]
  utl::info FLW 952 [format "%s/%s gets %s beside %s, %.0f um away" $inst_name $pin_name \
    [[$buffer getMaster] getName] [$leaf_buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Spare leaf loads for the functional ECO
source [file join [file dirname [info script]] clock_spare.tcl]
global_connect

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
source $::env(WINDOW_FETCH_SDC)

# The advance controllers' gate enables read the grant nets that a metal-only
# change taps. They are repaired to 1.2 ns inside the period, so that the
# routed layout keeps the 1.0 ns that the gate timing check asks of them.
set grant_enables [get_pins -quiet {u_advance_l0.*/GATE u_advance_l1.*/GATE}]
if {[llength $grant_enables] == 0} {
  error "no clock gate enable found in the advance controllers"
}
set core_period [get_property [get_clocks core_clk] period]
set_max_delay [expr {$core_period - 1.2}] -to $grant_enables

estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Cells on paths with slack are sized down for power. The margin of 0.3 ns
# covers the step from placement estimates to routed wires, and hold is
# repaired again behind it. The advance controllers keep their cells, since
# the metal-only ECO taps their grant nets and its taps are sized on the
# grant path's slack.
set grant_cells [get_cells -quiet {u_advance_l0.* u_advance_l1.*}]
set_dont_touch $grant_cells
estimate_parasitics -placement
repair_timing -recover_power 100 -setup_margin 0.3
unset_dont_touch $grant_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
