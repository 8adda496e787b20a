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

# Register of an RTL name with the bit in brackets (u_advance_l0.next_pair[1]).
# The netlist escapes the brackets and may add a suffix after a dollar sign.
# The names are indexed at the first call, before the change adds any.
proc register_inst {name} {
  if {![info exists ::register_index]} {
    set ::register_index [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_register $inst]} continue
      set plain [lindex [split [string map {\\ ""} [$inst getName]] \$] 0]
      dict lappend ::register_index $plain $inst
    }
  }
  set found [expr {[dict exists $::register_index $name] ? [dict get $::register_index $name] : {}}]
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers are named $name"
  }
  lindex $found 0
}

proc register_q {name} {
  [[register_inst $name] findITerm Q] getNet
}

# A register that resets to 1 on a cell that only clears holds the
# complement of its RTL value.
proc register_inverted {inst} {
  expr {[regexp {\$_DFFE?_[PN][PN]1} [$inst getName]] && [$inst findITerm SET_B] eq "NULL"}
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

# ----------------------------------------------------------------------------
# Logic of the netlist
# ----------------------------------------------------------------------------

# Output function of a cell as a Tcl expression over words that hold one bit
# a trial. Pins read as $value(PIN), a constant 1 as $mask.
proc output_expression {master pin} {
  set key $master/$pin
  if {![info exists ::output_expressions($key)]} {
    set port [lindex [get_lib_pins */$key] 0]
    set function [expr {$port eq "" ? "" : [$port function]}]
    set operators [dict create ! ~ * & & & + | | | ^ ^ ( ( ) ) 0 0 1 {$mask}]
    set expression ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()]} $function] {
      if {[dict exists $operators $token]} {
        append expression [dict get $operators $token]
      } else {
        append expression "\$value($token)"
      }
    }
    set ::output_expressions($key) $expression
  }
  return $::output_expressions($key)
}

# Value of a net over every trial, or "" where it depends on anything but the
# nets given values
proc net_word {net values mask} {
  upvar $values value_of
  if {[dict exists $value_of $net]} {
    return [dict get $value_of $net]
  }
  dict set value_of $net ""
  set driver [driver_of $net]
  if {$driver eq "" || [is_register [$driver getInst]]} {
    return ""
  }
  set inst [$driver getInst]
  set expression [output_expression [[$inst getMaster] getName] [[$driver getMTerm] getName]]
  if {$expression eq ""} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set word [net_word [$iterm getNet] value_of $mask]
    if {$word eq ""} {
      return ""
    }
    set value([[$iterm getMTerm] getName]) $word
  }
  set word [expr "($expression) & \$mask"]
  dict set value_of $net $word
  return $word
}

# The net that equals an expression of registers, found among the nets that
# those registers drive through logic alone: {net inverted}. Each register
# bus is given by its RTL name and the variable that holds it in the
# expression, and every value of its bits is tried. Of several such nets,
# one of the same polarity is taken first, then the one with a cell nearest
# to the point where the new load goes.
proc equivalent_net {buses expression point} {
  set depth 12
  set variables {}
  set registers {}
  foreach {variable bus} $buses {
    set width 0
    while {![catch {register_inst "$bus\[$width\]"} inst]} {
      lappend registers $inst
      incr width
    }
    if {$width == 0} {
      lappend registers [register_inst $bus]
      set width 1
    }
    lappend variables $variable $width
  }
  set bits [lmap inst $registers { [$inst findITerm Q] getNet }]
  set count [llength $bits]
  if {$count > 16} {
    error "eco: $count register bits are too many to try every value"
  }
  set trials [expr {1 << $count}]
  set mask   [expr {(1 << $trials) - 1}]

  # Truth table of each register bit, and of the expression
  set values [dict create]
  set index 0
  foreach inst $registers net $bits {
    set span [expr {1 << $index}]
    set word [expr {((1 << $span) - 1) << $span}]
    for {set length [expr {2 * $span}]} {$length < $trials} {set length [expr {2 * $length}]} {
      set word [expr {$word | ($word << $length)}]
    }
    if {[register_inverted $inst]} {
      set word [expr {$word ^ $mask}]
    }
    dict set values $net $word
    incr index
  }
  set wanted 0
  set lambda [list [dict keys $variables] [list expr $expression]]
  for {set trial 0} {$trial < $trials} {incr trial} {
    set arguments {}
    set shift 0
    foreach {variable width} $variables {
      lappend arguments [expr {($trial >> $shift) & ((1 << $width) - 1)}]
      incr shift $width
    }
    if {[apply $lambda {*}$arguments]} {
      set wanted [expr {$wanted | (1 << $trial)}]
    }
  }

  # Nets downstream of the registers, nearest first
  set found {}
  set front $bits
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [is_register $inst]} continue
        set output [output_of $inst]
        if {$output eq "" || [$output getNet] eq "NULL" || [dict exists $seen [$output getNet]]} continue
        set candidate [$output getNet]
        dict set seen $candidate 1
        lappend next $candidate
        set word [net_word $candidate values $mask]
        if {$word eq ""} continue
        if {$word == $wanted} {
          lappend found [list $candidate 0]
        } elseif {$word == ($wanted ^ $mask)} {
          lappend found [list $candidate 1]
        }
      }
    }
    set front $next
  }
  if {![llength $found]} {
    error "eco: no net equals $expression of $buses"
  }

  set best ""
  foreach candidate $found {
    lassign $candidate net inverted
    set rank [expr {$inverted * 1e6 + [net_distance [concat $point $point] $net]}]
    if {$best eq "" || $rank < [lindex $best 0]} {
      set best [list $rank $net $inverted]
    }
  }
  lrange $best 1 2
}

# A net, or the copy of it behind buffers, with a cell nearest to a point
proc nearest_copy {net point} {
  set best  $net
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      if {[net_distance [concat $point $point] $current] < [net_distance [concat $point $point] $best]} {
        set best $current
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend next [[output_of $inst] getNet]
        }
      }
    }
    set front $next
  }
  return $best
}
