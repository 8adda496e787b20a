# ============================================================================
# clock_tree.tcl : clock trunks and SRAM clock pins before the tree
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_box {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${wrapper}.*" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 941 "No macro inside $wrapper"
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder gives the SRAMs a short branch of their own, which clocked
# them up to 0.64 ns before their registers. Their clock pins leave the clock
# nets here and are hung on the register tree once it stands.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 942 "[llength $::sram_clock_pins] SRAM clock pins wait for the tree"

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------

# Each clock runs from its pin in the southwest corner north along the west
# lane, between the core edge and the bank columns, then east through the
# band between the banks and the queue to the centre of its registers. The
# lane and band are found from the macros. Buffers 650 um apart gave about
# 0.2 ns less insertion delay than buffers 300 um apart.
#
# The trunk buffers are kept from the tree builder, which then builds from
# the clock ports through them. Naming the tap nets with -clk_nets instead
# left every net behind a clock gate unbuilt (8 ns slews, 1.7 ns of skew).
set core        [$block getCoreArea]
set west_lane   [expr {([microns [$core xMin]] + [microns [[macro_box u_bank_l0_even] xMin]]) / 2.0}]
set band_bottom [expr {[microns [[macro_box u_bank_l0_chroma] yMax]] + 20.0}]
set band_top    [expr {[microns [[macro_box u_queue] yMin]] - 20.0}]
set spacing     650.0
set trunk_cell  [$db findMaster sg13g2_buf_16]

# The centre counts the registers behind each clock gate rather than the
# gate. Nine in ten registers sit behind a gate, and the centre of the
# clock's direct loads lay 140 um west of the registers' own, away from the
# east column's deepest gated branches.
proc sink_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set sinks [list $inst]
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      set sinks {}
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend sinks [$load getInst]
        }
      }
    }
    foreach sink $sinks {
      set box [$sink getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]
}

# Points every spacing um along a path of straight legs
proc points_along {corners spacing} {
  set points {}
  set carried 0.0
  foreach {x1 y1} [lrange $corners 0 end-2] {x2 y2} [lrange $corners 2 end] {
    if {$x2 eq ""} break
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set along [expr {$spacing - $carried}]
    while {$along <= $length} {
      set share [expr {$along / $length}]
      lappend points [list [expr {$x1 + ($x2 - $x1) * $share}] [expr {$y1 + ($y2 - $y1) * $share}]]
      set along [expr {$along + $spacing}]
    }
    set carried [expr {$length - ($along - $spacing)}]
  }
  lappend points [lrange $corners end-1 end]
  return $points
}

foreach clock {core_clk fabric_clk} {
  set port_net [$block findNet $clock]
  set pin_box  [[lindex [$port_net getBTerms] 0] getBBox]
  set pin_x    [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y    [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  lassign [sink_centre $port_net] centre_x centre_y

  # The first buffer stands at the pin, so that the port drives no long wire.
  set start_y [expr {[microns [$core yMin]] + 2.0}]
  set band_y  [expr {min(max($centre_y, $band_bottom), $band_top)}]
  set corners [list $pin_x $start_y $west_lane $start_y $west_lane $band_y \
                    $centre_x $band_y $centre_x $centre_y]
  set points [concat [list [list $pin_x $start_y]] [points_along $corners $spacing]]

  # The loads move to the tap net at the trunk's end.
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }

  set net $port_net
  set index 0
  foreach point $points {
    lassign $point x y
    set name "${clock}_trunk_buffer_$index"
    set buffer [odb::dbInst_create $block $trunk_cell $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${clock}_trunk_$index"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation [um [expr {$x - 2.0}]] [um $y]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells $name]
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }

  utl::info FLW 943 [format "%s trunk: %d buffers from (%.0f, %.0f) to the register centre (%.0f, %.0f), %d loads" \
    $clock [llength $points] $pin_x $pin_y $centre_x $centre_y [llength $loads]]
}

global_connect
