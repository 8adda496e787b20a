# ============================================================================
# eco_query.tcl : clock leaves, scan chains and nets for the ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Cells and places
# ----------------------------------------------------------------------------

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Distance from a point to a box, zero inside
proc box_distance {box point} {
  lassign $box x0 y0 x1 y1
  lassign $point x y
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
  expr {$dx + $dy}
}

proc box_of {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                   [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] { um $value }
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

proc centre {box} {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [string match sg13g2_sdf* [$master getName]] || [string match sg13g2_df* [$master getName]]}
}

proc is_fill {inst} {
  string match sg13g2_fill_* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dly)} [[$inst getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  expr {[llength [$net getITerms]] - ([driver_of $net] ne "") + [llength [$net getBTerms]]}
}

# Distance from a box to the nearest cell on a net
proc net_distance {box net} {
  set nearest 1e9
  foreach iterm [$net getITerms] {
    set nearest [expr {min($nearest, [box_distance $box [inst_centre [$iterm getInst]]])}]
  }
  return $nearest
}

# ----------------------------------------------------------------------------
# Sources of clock, reset and enable nets
# ----------------------------------------------------------------------------

# Root port and the clock gates above a leaf, through buffers and inverters
proc clock_source {net} {
  set gates {}
  for {set step 0} {$step < 40} {incr step} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  list "" $gates
}

# First driver behind buffers, delays and inverters, with the inversions on
# the way
proc net_source {net} {
  set inversions 0
  for {set step 0} {$step < 40} {incr step} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2}]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dly)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" [expr {$inversions % 2}]]
    }
  }
  list "" $inversions
}

# Leaf nets of the clock tree: net -> {driver loads root gates sram}. The
# SRAMs' clock pins have branches of their own, which take no flip-flop.
proc clock_leaves {} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![regexp {^([AB]_)?CLK$} [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[dict exists $leaves $net]} {
        if {[[$inst getMaster] isBlock]} {
          dict set leaves $net [lreplace [dict get $leaves $net] 4 4 1]
        }
        continue
      }
      set driver [driver_of $net]
      if {$driver eq ""} continue
      lassign [clock_source $net] root gates
      dict set leaves $net [list [$driver getInst] [load_count $net] $root $gates [[$inst getMaster] isBlock]]
    }
  }
  return $leaves
}

# Every cell of the clock trees: the drivers of the leaves and all above
# them up to the clock ports
proc clock_tree_cells {leaves} {
  set cells [dict create]
  dict for {net leaf} $leaves {
    set inst [lindex $leaf 0]
    while {![dict exists $cells $inst]} {
      dict set cells $inst 1
      set master [[$inst getMaster] getName]
      set input [$inst findITerm [expr {[string match sg13g2_*lgcp_* $master] ? "CLK" : "A"}]]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set driver [driver_of [$input getNet]]
      if {$driver eq ""} break
      set inst [$driver getInst]
    }
  }
  dict keys $cells
}

# Nets of one source that reach a given scan flip-flop pin: net -> loads
proc pin_nets {pin source} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [dict exists $nets $net]} continue
    if {[net_source $net] ne $source} continue
    dict set nets $net [load_count $net]
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain runs from scan_in through each flip-flop's SCD. Buffers, inverter
# pairs and hold delays may stand between a Q and the next SCD.
proc next_in_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return $inst
        }
        if {[is_repeater $inst]} {
          set output [[output_of $inst] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

# Chains by scan port index: index -> flip-flops from scan_in to scan_out
proc scan_chains {} {
  set chains [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    set chain {}
    set net [$bterm getNet]
    while {$net ne "NULL" && [llength $chain] < 10000} {
      set flop [next_in_chain $net]
      if {$flop eq ""} break
      lappend chain $flop
      set net [[$flop findITerm Q] getNet]
    }
    dict set chains $index $chain
  }
  return $chains
}

# Segment of the chains whose ends gain least wire when a flip-flop at the
# point is stitched between them: {added index position from to}
proc nearest_segment {chains point clock} {
  set best ""
  dict for {index chain} $chains {
    if {[lindex [clock_source [[[lindex $chain 0] findITerm CLK] getNet]] 0] ne $clock} continue
    set previous ""
    set position 0
    foreach flop $chain {
      if {$previous ne ""} {
        set a [inst_centre $previous]
        set b [inst_centre $flop]
        set added [expr {max(0.0, [manhattan $a $point] + [manhattan $point $b] - [manhattan $a $b])}]
        if {$best eq "" || $added < [lindex $best 0]} {
          set best [list $added $index $position $previous $flop]
        }
      }
      set previous $flop
      incr position
    }
  }
  return $best
}
