# ============================================================================
# spares.tcl : spare-cell islands for metal-only changes
# ============================================================================

# Hook scripts run inside a proc, so the names that the procs below share are
# made global.
global block db dbu island_cells tie_fanout site_width row_height rows row_ys obstacles
global core_clock scan_enable islands_made spare_count

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

set island_cells {
  grid  {inv_1 nand2_1 nor2_1 a21oi_1 a22oi_1 xnor2_1 mux2_1 buf_2 sdfrbpq_1}
  grant {inv_1 inv_1 nand2_1 nand2_1 nor2_1 nor2_1 nor2_1 a21oi_1 a22oi_1
         xnor2_1 xnor2_1 xnor2_1 mux2_1 mux2_1 buf_2 sdfrbpq_1}
}
set tie_fanout  8
set grid_pitch  200.0
set grid_reach  60.0
set grant_reach 150.0

proc um {value} {
  expr {round($value * $::dbu)}
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre_of_cells {cells} {
  set xs [lmap inst $cells { lindex [centre_of [$inst getBBox]] 0 }]
  set ys [lmap inst $cells { lindex [centre_of [$inst getBBox]] 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port above a clock net, through buffers, inverters and gates
proc clock_port_of {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Row segments by height, and the boxes that no island may touch: macros and
# hard keep-outs, which include the halos, the slivers and the band above
# each advance region.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]

set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc in_row {y x0 x1} {
  if {![dict exists $::rows $y]} {
    return 0
  }
  foreach segment [dict get $::rows $y] {
    lassign $segment row_x0 row_x1
    if {$x0 >= $row_x0 && $x1 <= $row_x1} {
      return 1
    }
  }
  return 0
}

# Nearest legal origin of a two-row island of the given width to a point,
# within reach and inside the fence if one is given: {x y}, or {} if none.
proc island_spot {point width reach {fence {}}} {
  lassign $point px py
  set width [expr {int(ceil($width / double($::site_width))) * $::site_width}]
  set best {}
  foreach y $::row_ys {
    set y_distance [expr {abs($y + $::row_height - $py)}]
    if {$y_distance > $reach} continue
    set y_top [expr {$y + $::row_height}]
    if {![dict exists $::rows $y_top]} continue
    foreach segment [dict get $::rows $y] {
      lassign $segment row_x0 row_x1
      set x [expr {$px - $width / 2}]
      set x [expr {$row_x0 + (($x - $row_x0) / $::site_width) * $::site_width}]
      for {set step 0} {$step <= $reach * 1.5 / $::site_width} {incr step 8} {
        foreach candidate [list [expr {$x - $step * $::site_width}] [expr {$x + $step * $::site_width}]] {
          set distance [expr {abs($candidate + $width / 2 - $px) + $y_distance}]
          if {$best ne {} && $distance >= [lindex $best 0]} continue
          if {$distance > 1.5 * $reach} continue
          set box [list $candidate $y [expr {$candidate + $width}] [expr {$y + 2 * $::row_height}]]
          if {![in_row $y $candidate [lindex $box 2]] || ![in_row $y_top $candidate [lindex $box 2]]} continue
          if {$fence ne {} && ([lindex $box 0] < [lindex $fence 0] || [lindex $box 1] < [lindex $fence 1] ||
                               [lindex $box 2] > [lindex $fence 2] || [lindex $box 3] > [lindex $fence 3])} continue
          set free 1
          foreach obstacle $::obstacles {
            if {[overlaps $box $obstacle]} {
              set free 0
              break
            }
          }
          if {$free} {
            set best [list $distance $candidate $y]
          }
        }
      }
    }
  }
  lrange $best 1 end
}

# ----------------------------------------------------------------------------
# Island builder
# ----------------------------------------------------------------------------

set core_clock [[$block findBTerm core_clk] getNet]
set scan_enable [$block findNet scan_en]
set islands_made 0
set spare_count  [dict create]

proc master {name} {
  set found [$::db findMaster sg13g2_$name]
  if {$found eq "NULL"} {
    utl::error FLW 971 "The kit has no sg13g2_$name"
  }
  return $found
}

# Cells of one island in two rows of about equal width, tie cells included.
# Every gate input and each flip-flop's D is tied low, eight to a tie cell,
# and RESET_B is tied high. Gates and tie cells are dont_touch; flip-flops
# stay free, since the tree builder must reach their clock pins.
proc build_island {island kind point reach {fence {}} {group {}}} {
  set types [dict get $::island_cells $kind]
  set lows 0
  set highs 0
  foreach type $types {
    if {[string match sdf* $type]} {
      incr lows
      incr highs
      continue
    }
    foreach mterm [[master $type] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr lows
      }
    }
  }
  set ties [lrepeat [expr {($lows + $::tie_fanout - 1) / $::tie_fanout}] tielo]
  if {$highs} {
    lappend ties tiehi
  }

  # Two rows, the widest cells first
  set items {}
  set index 0
  foreach type $types {
    lappend items [list [[master $type] getWidth] $type "[incr index]_[regsub {_\d+$} $type {}]"]
  }
  set index 0
  foreach type $ties {
    lappend items [list [[master $type] getWidth] $type "t[incr index]_$type"]
  }
  set widths {0 0}
  set members {{} {}}
  foreach item [lsort -integer -decreasing -index 0 $items] {
    set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset widths $row [expr {[lindex $widths $row] + [lindex $item 0]}]
    lset members $row [concat [lindex $members $row] [list $item]]
  }
  set width [tcl::mathfunc::max {*}$widths]
  set spot [island_spot $point $width $reach $fence]
  if {$spot eq {}} {
    return 0
  }
  lassign $spot x y

  set cells {}
  foreach row {0 1} {
    set row_y [expr {$y + $row * $::row_height}]
    set orient [lindex [lindex [dict get $::rows $row_y] 0] 2]
    set cell_x $x
    foreach item [lindex $members $row] {
      lassign $item cell_width type suffix
      set inst [odb::dbInst_create $::block [master $type] "spare_${island}_$suffix"]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      if {$group ne {}} {
        $group addInst $inst
      }
      lappend cells $inst
      if {![string match tie* $type]} {
        dict incr ::spare_count $type
      }
      incr cell_x $cell_width
    }
  }

  # Tie nets, eight loads to a tie cell
  set low_pins {}
  set high_pins {}
  set tie_cells {}
  foreach inst $cells {
    set type [regsub {^sg13g2_} [[$inst getMaster] getName] {}]
    if {[string match tie* $type]} {
      lappend tie_cells $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {![string match sdf* $type]} {
        lappend low_pins $iterm
        continue
      }
      switch $pin {
        D       { lappend low_pins $iterm }
        RESET_B { lappend high_pins $iterm }
        CLK     { $iterm connect $::core_clock }
        SCE     { $iterm connect $::scan_enable }
      }
    }
  }
  foreach tie $tie_cells {
    set high [string match *tiehi [[$tie getMaster] getName]]
    set net [odb::dbNet_create $::block "[$tie getName]_net"]
    [$tie findITerm [expr {$high ? "L_HI" : "L_LO"}]] connect $net
    if {$high} {
      set loads $high_pins
      set high_pins {}
    } else {
      set loads [lrange $low_pins 0 [expr {$::tie_fanout - 1}]]
      set low_pins [lrange $low_pins $::tie_fanout end]
    }
    foreach iterm $loads {
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }
  foreach inst $cells {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }

  lappend ::obstacles [list $x $y [expr {$x + $width}] [expr {$y + 2 * $::row_height}]]
  incr ::islands_made
  return 1
}

# ----------------------------------------------------------------------------
# Grant islands
# ----------------------------------------------------------------------------

# Six in each advance region, two columns by three rows around the centre of
# the controller's grant registers.
set fences {}
foreach list {0 1} {
  set controller u_advance_l$list
  set region [$block findRegion advance_l$list]
  if {$region eq "NULL"} {
    utl::error FLW 972 "No region advance_l$list for its grant islands"
  }
  set box [lindex [$region getBoundaries] 0]
  set fence [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend fences $fence

  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp "^${controller}\\.(bank_pair|bank_beats|oldest_pair|overwrite_pair)" [$inst getName]]} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    utl::error FLW 973 "$controller has no grant registers"
  }
  lassign [centre_of_cells $registers] centre_x centre_y
  set centre_x [expr {min(max($centre_x, [$box xMin] + [um 30]), [$box xMax] - [um 30])}]

  set made 0
  set index 0
  foreach dy {0 -45 45} {
    foreach dx {-28 28} {
      set point [list [expr {$centre_x + [um $dx]}] [expr {$centre_y + [um $dy]}]]
      incr made [build_island a${list}_[incr index] grant $point [um $grant_reach] $fence [$region getGroups]]
    }
  }
  if {$made != 6} {
    utl::error FLW 974 "advance_l$list holds $made of its six grant islands"
  }
  utl::info FLW 975 [format "%s: six grant islands around (%.1f, %.1f)" $controller [microns $centre_x] [microns $centre_y]]
}

# ----------------------------------------------------------------------------
# Read engines and macro pin edges
# ----------------------------------------------------------------------------

# Four islands around each read engine's wait gate, the gate behind the
# repeaters that drive issue_valid, where the ECO's wait term goes in.
foreach list {0 1} {
  set engine u_read_align_l$list
  set flop ""
  foreach inst [$block getInsts] {
    if {[string match "$engine.issue_valid*" [$inst getName]]} {
      set flop $inst
    }
  }
  if {$flop eq ""} {
    utl::error FLW 976 "$engine has no issue_valid register"
  }
  set driver [driver_of [[$flop findITerm D] getNet]]
  while {$driver ne "" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq ""} {
    utl::error FLW 977 "$engine's wait gate is not found"
  }
  # The gate is fixed beside its islands and kept from repair, which would
  # otherwise move it away from them or rebuild it.
  set gate [$driver getInst]
  lassign [centre_of [$gate getBBox]] x y
  set spot [island_spot [list $x $y] [[$gate getMaster] getWidth] [um $grid_reach]]
  if {$spot eq {}} {
    utl::error FLW 980 "No room to fix $engine's wait gate [$gate getName]"
  }
  lassign $spot gate_x gate_y
  $gate setOrient [lindex [lindex [dict get $rows $gate_y] 0] 2]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus FIRM
  $gate setDoNotTouch 1
  lappend obstacles [list $gate_x $gate_y [expr {$gate_x + [[$gate getMaster] getWidth]}] [expr {$gate_y + 2 * $row_height}]]
  lassign [centre_of [$gate getBBox]] x y
  set made 0
  set index 0
  foreach {dx dy} {-25 -10 25 -10 -25 10 25 10} {
    set point [list [expr {$x + [um $dx]}] [expr {$y + [um $dy]}]]
    incr made [build_island e${list}_[incr index] grid $point [um $grid_reach]]
  }
  utl::info FLW 978 "$engine: $made islands at [[$driver getInst] getName]"
}

# One island in front of each macro's pin edge, for the bank and queue
# interfaces
foreach inst [$block getInsts] {
  set macro [$inst getMaster]
  if {![$macro isBlock]} continue
  set box [$inst getBBox]
  lassign [centre_of $box] macro_x macro_y
  set pins_x 0
  set pins_y 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [centre_of [$iterm getBBox]] x y
    incr pins_x $x
    incr pins_y $y
    incr pins
  }
  set dx [expr {($pins_x / $pins - $macro_x) / double([$box dx])}]
  set dy [expr {($pins_y / $pins - $macro_y) / double([$box dy])}]
  set out [um 20]
  if {abs($dx) > abs($dy)} {
    set point [list [expr {$dx > 0 ? [$box xMax] + $out : [$box xMin] - $out}] $macro_y]
  } else {
    set point [list $macro_x [expr {$dy > 0 ? [$box yMax] + $out : [$box yMin] - $out}]]
  }
  set name [regsub {\.u_macro$} [$inst getName] {}]
  set name m_[regsub -all {[^a-z0-9]+} [regsub {^u_} $name {}] _]
  if {![build_island $name grid $point [um $grid_reach]]} {
    utl::warn FLW 979 "No room for a spare island at the pin edge of [$inst getName]"
  }
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Grid points inside an advance region are left to its grant islands.
set core  [$block getCoreArea]
set index 0
set dropped 0
for {set x [expr {[$core xMin] + [um [expr {$grid_pitch / 2}]]}]} {$x < [$core xMax]} {incr x [um $grid_pitch]} {
  for {set y [expr {[$core yMin] + [um [expr {$grid_pitch / 2}]]}]} {$y < [$core yMax]} {incr y [um $grid_pitch]} {
    set inside 0
    foreach fence $fences {
      if {[overlaps [list [expr {$x - [um 40]}] [expr {$y - [um 40]}] [expr {$x + [um 40]}] [expr {$y + [um 40]}]] $fence]} {
        set inside 1
      }
    }
    if {$inside} continue
    if {![build_island g[incr index] grid [list $x $y] [um $grid_reach]]} {
      incr dropped
    }
  }
}

# ----------------------------------------------------------------------------
# Fabric islands
# ----------------------------------------------------------------------------

# Two islands beside the AXI master and two beside the return buffer's
# write side, whose flip-flops move to fabric_clk below, so that a change on
# the fabric side can be made in metal too.
set fabric_sites {}
foreach {prefix excluded} {u_return_buffer.u_axi_master. {} u_return_buffer. u_return_buffer.u_axi_master.} {
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${prefix}* $name] || ($excluded ne {} && [string match ${excluded}* $name])} continue
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    if {[clock_port_of [[$inst findITerm CLK] getNet]] ne "fabric_clk"} continue
    lappend cells $inst
  }
  if {![llength $cells]} {
    utl::error FLW 985 "No fabric_clk registers under $prefix for the fabric islands"
  }
  lappend fabric_sites [centre_of_cells $cells]
}
set index 0
foreach site $fabric_sites {
  lassign $site x y
  foreach dx {-30 30} {
    if {![build_island f[incr index] grid [list [expr {$x + [um $dx]}] $y] [um $grid_reach]]} {
      utl::error FLW 986 "No room for fabric island f$index"
    }
  }
}

# ----------------------------------------------------------------------------
# Spare clock gates
# ----------------------------------------------------------------------------

# Each group of spare flip-flops sits behind a clock gate that stays shut,
# so that unused spares draw no clock power. The gate's enable comes from a
# flip-flop whose data is tied low rather than from a tie cell, since the
# timer takes a gate with a constant enable for a stopped clock and would
# leave the spares and the scan links behind them untimed. Scan enable opens
# the gate, so the spares shift as before. A metal-only change that takes a
# spare flip-flop moves its gate's enable to the tie-high cell beside it,
# which opens the clock of that group only. Groups: each advance region's
# grant islands, the fabric islands, and the other islands by a 4 x 3
# division of the core. The gates stay free, since scan stitching and the
# tree builder rewire their pins.
set fabric_clock [[$block findBTerm fabric_clk] getNet]
set core [$block getCoreArea]
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(.+)_\d+_sdfrbpq$} $name -> island]} continue
  if {[regexp {^(a[01])_} $island -> group]} {
  } elseif {[string match f* $island]} {
    set group f
  } else {
    lassign [centre_of [$inst getBBox]] x y
    set column [expr {min(3, int(4.0 * ($x - [$core xMin]) / [$core dx]))}]
    set row [expr {min(2, int(3.0 * ($y - [$core yMin]) / [$core dy]))}]
    set group c$column$row
  }
  dict lappend groups $group $inst
}

set gate_master [master slgcp_1]
dict for {group flops} $groups {
  lassign [centre_of_cells $flops] x y
  set fence {}
  set region_groups {}
  if {[regexp {^a([01])$} $group -> list]} {
    set fence [lindex $fences $list]
    set region_groups [[$block findRegion advance_l$list] getGroups]
  }
  set parts [list $gate_master [master sdfrbpq_1] [master tielo] [master tiehi]]
  set width [tcl::mathop::+ {*}[lmap part $parts { $part getWidth }]]
  set spot [island_spot [list $x $y] $width [um 150] $fence]
  if {$spot eq {}} {
    utl::error FLW 987 "No room for the spare clock gate of group $group"
  }
  lassign $spot cell_x cell_y
  set orient [lindex [lindex [dict get $rows $cell_y] 0] 2]
  set cells {}
  foreach part $parts suffix {gate enable tielo tiehi} {
    set inst [odb::dbInst_create $block $part "spare_clock_${group}_$suffix"]
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    if {$region_groups ne {}} {
      $region_groups addInst $inst
    }
    lappend cells $inst
    incr cell_x [$part getWidth]
  }
  lassign $cells gate enable low high
  lappend obstacles [list [lindex $spot 0] $cell_y $cell_x [expr {$cell_y + 2 * $row_height}]]

  set clock [expr {$group eq "f" ? $fabric_clock : $core_clock}]
  [$gate findITerm CLK] connect $clock
  [$gate findITerm SCE] connect $scan_enable
  set tie_nets {}
  foreach tie [list $low $high] pin {L_LO L_HI} {
    set net [odb::dbNet_create $block "[$tie getName]_net"]
    [$tie findITerm $pin] connect $net
    lappend tie_nets $net
  }
  [$enable findITerm CLK] connect $clock
  [$enable findITerm SCE] connect $scan_enable
  [$enable findITerm D] connect [lindex $tie_nets 0]
  [$enable findITerm RESET_B] connect [lindex $tie_nets 1]
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  set enable_net [odb::dbNet_create $block "spare_clock_${group}_enable_q"]
  [$enable findITerm Q] connect $enable_net
  [$gate findITerm GATE] connect $enable_net
  set gated [odb::dbNet_create $block "spare_clock_${group}_clk"]
  $gated setSigType CLOCK
  [$gate findITerm GCLK] connect $gated
  foreach flop $flops {
    set iterm [$flop findITerm CLK]
    $iterm disconnect
    $iterm connect $gated
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  utl::info FLW 988 [format "spare clock gate %s: %d flip-flops on %s at (%.0f, %.0f)" \
    $group [llength $flops] [$clock getName] [microns [lindex $spot 0]] [microns $cell_y]]
}

global_connect
set summary [lmap {type count} $spare_count { format "%d %s" $count $type }]
utl::info FLW 970 "spares: $islands_made islands, $dropped grid points without room; [join $summary {, }]"
