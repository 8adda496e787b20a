# ============================================================================
# scan_stitch.tcl : scan chains by location and the scan_en buffer tree
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Chains of each clock, by scan port index
set chains_of_clock {
  core_clk   {0 1 2 3 4 5}
  fabric_clk {6 7}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Clock of each scan flip-flop
# ----------------------------------------------------------------------------

# Walks back from a clock pin through buffers, inverters and clock gates to
# the clock port.
proc clock_port {net} {
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops {}
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains_of_clock $clock]} {
    utl::error FLW 931 "[$inst getName] is clocked by '$clock', which has no scan chain"
  }
  dict set clock_of $inst $clock
  lappend flops $inst
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# Flip-flops within a few gates before a pin, and whether an input port or a
# tie cell drives it.
proc sources {net depth} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  if {[llength [$net getBTerms]]} {
    lappend found port
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return $found
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $inst]} {
    lappend found $inst
  } elseif {[string match sg13g2_tie* $master]} {
    lappend found tie
  } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend found {*}[sources [$iterm getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# A first stage takes a flip-flop of the other clock or an input port, or it
# loads a constant and is cleared straight from a reset port.
proc is_first_stage {inst clock_of} {
  set clock [dict get $clock_of $inst]
  set data_sources [sources [[$inst findITerm D] getNet] 3]
  foreach source $data_sources {
    if {$source eq "port"} {
      return 1
    }
    if {$source ne "tie" && [dict get $clock_of $source] ne $clock} {
      return 1
    }
  }
  set reset_sources [sources [[$inst findITerm RESET_B] getNet] 0]
  expr {"tie" in $data_sources && "port" in $reset_sources}
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each clock's flip-flops are cut into upright strips of equal count, one a
# chain. A chain climbs the west half of its strip and comes down the east
# half, so it starts and ends in the south, towards the scan pins.
proc strip_order {members} {
  set placed [lmap inst $members { concat [center $inst] [list $inst] }]
  set by_x [lsort -integer -index 0 $placed]
  set half [expr {[llength $by_x] / 2}]
  set up   [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  lmap item [concat $up $down] { lindex $item 2 }
}

set chains [dict create]
dict for {clock ports} $chains_of_clock {
  set members {}
  foreach inst $flops {
    if {[dict get $clock_of $inst] eq $clock} {
      lappend members $inst
    }
  }
  set by_x [lmap item [lsort -integer -index 0 [lmap inst $members { concat [center $inst] [list $inst] }]] { lindex $item 2 }]
  set count [llength $ports]
  set total [llength $by_x]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    set chain [strip_order [lrange $by_x $first $last]]

    # No chain may end on a synchronizer's first stage: the last flip-flop
    # that is none moves to the end.
    set tail [expr {[llength $chain] - 1}]
    while {$tail >= 0 && [is_first_stage [lindex $chain $tail] $clock_of]} {
      incr tail -1
    }
    if {$tail < 0} {
      utl::error FLW 934 "scan chain [lindex $ports $index] holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
    dict set chains [lindex $ports $index] $chain
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

dict for {port chain} $chains {
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $net
  }

  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  # The scan output was tied low before stitching; its tie cell goes.
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    set driver [driver_of $tied]
    if {$driver ne "" && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
    }
    if {![llength [$tied getITerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net

  utl::info FLW 932 [format "scan chain %d: %d flip-flops on %s, first %s, last %s" $port [llength $chain] \
    [dict get $clock_of [lindex $chain 0]] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# ----------------------------------------------------------------------------
# scan_en buffer tree
# ----------------------------------------------------------------------------

# Groups of at most eight loads by repeated halving along the longer side
proc split_by_location {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set cut [expr {int(ceil([llength $items] / double($size) / 2.0)) * $size}]
  concat [split_by_location [lrange $sorted 0 $cut-1] $size] [split_by_location [lrange $sorted $cut end] $size]
}

# The enable reaches every flip-flop and clock gate: a tree of sg13g2_buf_4 by
# location keeps each net within the fanout limit of 8.
set fanout 8
set scan_enable [$block findNet scan_en]
set buffer_master [$db findMaster sg13g2_buf_4]
set loads [lmap iterm [$scan_enable getITerms] { concat [center [$iterm getInst]] [list $iterm] }]
set level 0
set buffers 0
while {[llength $loads] > $fanout} {
  set next {}
  set index 0
  foreach group [split_by_location $loads $fanout] {
    # Net and buffer take different names: a simulator that compiles the
    # netlist to C refuses an instance named like a net.
    set net [odb::dbNet_create $block "scan_en_tree_${level}_${index}"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_${index}"]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [concat [center $buffer] [list [$buffer findITerm A]]]
    incr index
    incr buffers
  }
  set loads $next
  incr level
}
foreach item $loads {
  set iterm [lindex $item 2]
  $iterm disconnect
  $iterm connect $scan_enable
}
utl::info FLW 933 "scan_en tree: $buffers buffers on $level levels"

# The new buffers join the supply nets.
global_connect
