# ============================================================================
# eco_functional.tcl : gate-level change on the routed base database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_query.tcl]
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]

# Global routing layers and capacities, as the first route had them
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set fanout_max 8
set report     [open $::env(ECO_REPORT) w]

proc say {line} {
  puts "eco: $line"
  puts $::report $line
}

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

# Each corner is the nominal extraction with the capacitance scaled, 1.12 at
# slow and 0.88 at fast, as the sign-off command times them.
proc extract_corners {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  set channel [open $::env(RESULTS_DIR)/$stem.spef]
  set nominal [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
      error "eco: $stem.spef has no capacitance unit of 1 PF"
    }
    set file $::env(RESULTS_DIR)/${stem}_$corner.spef
    set channel [open $file w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $file
  }
}

proc report_slack {when} {
  say "$when: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns,\
    setup TNS [format %.3f [sta::total_negative_slack -max]] ns"
}

extract_corners 6_0_eco_before
report_slack "base"

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

proc placement_of {inst} {
  concat [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

set start_cells [dict create]
set start_fill  [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    dict set start_fill [$inst getName] [placement_of $inst]
  } else {
    dict set start_cells [$inst getName] [placement_of $inst]
  }
}

proc pin_shape {bterm} {
  set box [$bterm getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set start_pins [dict create]
foreach bterm [$block getBTerms] {
  dict set start_pins [$bterm getName] [pin_shape $bterm]
}

proc outline {} {
  set die [[ord::get_db_block] getDieArea]
  set core [[ord::get_db_block] getCoreArea]
  list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}

set start_outline [outline]

set chains       [scan_chains]
set start_chains [dict map {index chain} $chains { llength $chain }]
set leaves       [clock_leaves]
set clock_cells  [clock_tree_cells $leaves]
set macros       {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set enable_nets  [pin_nets SCE [list scan_en 0]]

# ----------------------------------------------------------------------------
# Editing
# ----------------------------------------------------------------------------

set new_cells    {}
set touched_nets [dict create]

proc touch {net} {
  dict set ::touched_nets $net 1
}

# The grant's registers of a controller; the ECO's cells go among them.
proc grant_centre {controller} {
  set registers {}
  foreach inst [$::block getInsts] {
    foreach kind {bank_pair bank_beats oldest_pair overwrite_pair} {
      if {[string match "$controller.$kind*" [$inst getName]]} {
        lappend registers $inst
      }
    }
  }
  if {![llength $registers]} {
    error "eco: $controller has no grant register"
  }
  centre [box_of $registers]
}

proc pin_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  [$inst findITerm $pin] getNet
}

# The net behind the buffers and hold delays that drive a net, where a gate
# can go in ahead of them
proc behind_repeaters {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]] || [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  touch $net
  return $net
}

proc new_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name in the kit"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists"
  }
  lappend ::new_cells $inst
  return $inst
}

proc connect {inst connections} {
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [[$inst getMaster] getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }
}

# Moves a net's loads onto a new net that the returned cell drives, so that
# a gate can be put between a driver and its loads.
proc split_loads {net name} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "eco: [$net getName] has no driver to split from"
  }
  set upstream [new_net $name]
  $driver disconnect
  $driver connect $upstream
  touch $net
  return $upstream
}

proc put_at {inst point} {
  lassign $point x y
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# New flip-flops
# ----------------------------------------------------------------------------

# Nearest ungated core_clk leaf with a free load to a point, and the point
# moved into the box of that leaf's sinks, so that the flip-flop sits within
# the leaf's own cluster and the skew stays as it is.
proc leaf_for {point} {
  set best ""
  dict for {net leaf} $::leaves {
    lassign $leaf driver loads root gates sram
    if {$root ne "core_clk" || [llength $gates] || $sram || $loads >= $::fanout_max} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks [$iterm getInst]
      }
    }
    set box [box_of $sinks]
    set distance [box_distance $box $point]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $box]
    }
  }
  if {$best eq ""} {
    error "eco: no ungated core_clk leaf has a free load"
  }
  lassign $best distance net box
  lassign $box x0 y0 x1 y1
  lassign $point x y
  list $net [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]] $distance
}

# Nearest net with a free load among the nets given
proc net_for {nets point} {
  set best ""
  dict for {net loads} $nets {
    if {$loads >= $::fanout_max} continue
    set distance [net_distance [concat $point $point] $net]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "eco: no net with a free load"
  }
  lindex $best 1
}

# A scan flip-flop of the controller's clock and reset, placed by its clock
# leaf and stitched into the nearest segment of a core_clk chain.
proc new_flop {controller name d q} {
  set flop [new_cell $name sg13g2_sdfrbpq_1]
  connect $flop [list D $d Q $q]

  lassign [leaf_for [grant_centre $controller]] leaf point distance
  connect $flop [list CLK $leaf]
  dict set ::leaves $leaf [lreplace [dict get $::leaves $leaf] 1 1 [load_count $leaf]]
  put_at $flop $point

  set reference ""
  foreach inst [$::block getInsts] {
    if {[string match "$controller.bank_pair*" [$inst getName]]} {
      set reference $inst
      break
    }
  }
  set reset_nets [pin_nets RESET_B [net_source [[$reference findITerm RESET_B] getNet]]]
  set reset [net_for $reset_nets $point]
  connect $flop [list RESET_B $reset]
  set enable [net_for $::enable_nets $point]
  connect $flop [list SCE $enable]
  dict set ::enable_nets $enable [load_count $enable]

  lassign [nearest_segment $::chains $point core_clk] added index position from to
  set chain_in [[$to findITerm SCD] getNet]
  connect $flop [list SCD $chain_in]
  connect $to [list SCD $q]
  dict set ::chains $index [linsert [dict get $::chains $index] $position $flop]

  say [format "flop %s: clock %s (%d loads, %.1f um away), reset %s, scan_en %s, chain %d before %s (+%.1f um)" \
    $name [[[driver_of $leaf] getInst] getName] [load_count $leaf] $distance [$reset getName] [$enable getName] \
    $index [$to getName] $added]
  return $flop
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

# The routes of the nets that the change touches are updated at the end of
# the session.
global_route -start_incremental

say "change: $::env(ECO_CHANGE)"
source $::env(ECO_CHANGE)

# Each new gate starts at the middle of the cells it connects to, and the
# flip-flops where new_flop put them.
foreach inst $new_cells {
  if {[$inst isPlaced]} continue
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lappend points [inst_centre $other_inst]
      }
    }
  }
  if {![llength $points]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  put_at $inst [list $x $y]
}
global_connect

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

report_slack "change, wires of new nets not yet routed"

# New loads on full nets are buffered. Setup is repaired with the margin of
# the flow's own ECO stage, and only where the change has taken it below.
repair_design
if {[sta::worst_slack -max] < 0.1} {
  repair_timing -setup -setup_margin 0.1
}

# The router's hold repair also pads every endpoint that meets hold narrowly,
# over 200 cells on the base, so a hold delay goes in by hand at each
# endpoint below the margin instead.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_cells  0
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $paths]} break
  foreach path $paths {
    set pin [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$pin eq "NULL"} {
      error "eco: hold at port [get_full_name [get_property $path endpoint]] is below the margin"
    }
    set name "eco_hold_[incr hold_cells]"
    set delay [new_cell $name sg13g2_dlygate4sd3_1]
    set delayed [new_net "${name}_net"]
    set net [$pin getNet]
    connect $delay [list A $net X $delayed]
    connect [$pin getInst] [list [[$pin getMTerm] getName] $delayed]
    put_at $delay [inst_centre [$pin getInst]]
    say [format "hold: %s at %.3f ns, %s put ahead of it" [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] $name]
  }
  global_connect
}
report_slack "change, repaired"

# ----------------------------------------------------------------------------
# Local legalization
# ----------------------------------------------------------------------------

# Each new or resized cell takes the free sites nearest to where it was
# put, free meaning held by fill alone, and only the fill under it goes.
# Every other cell stays. The detailed placer is not used here: on this
# routed layout, whose signals also use Metal1, it refuses sites that wires
# cross, and with the rest locked it failed on most of the new cells. The
# router moves the wires that cross them instead.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst]} continue
  if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}

# Rows by height, and the spans that cells other than fill take in each
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set taken [dict create]
set fill_rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[is_fill $inst]} {
    dict lappend fill_rows [$box yMin] $inst
    continue
  }
  if {$inst in $changed} continue
  if {[[$inst getMaster] isBlock]} {
    dict for {y row} $rows {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  } else {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# The macros' halos are hard placement blockages that reach over the ends
# of the rows beside them, where only fill stands in the base.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  dict for {y row} $rows {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Nearest legal origin for a cell of a given width to a point, within
# 40 rows and without a gap of one site beside it: {x y orient}
proc free_spot {width height point} {
  global rows taken dbu
  lassign $point px py
  set px [expr {round($px * $dbu) - $width / 2}]
  set py [expr {round($py * $dbu) - $height / 2}]
  set best ""
  dict for {y segments} $rows {
    if {abs($y - $py) > 40 * $height} continue
    set spans [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    foreach segment $segments {
      lassign $segment row_x0 row_x1 pitch orient
      set start $row_x0
      foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
        lassign $span span_x0 span_x1
        set gap_x1 [expr {min($span_x0, $row_x1)}]
        if {$gap_x1 - $start >= $width} {
          set x [expr {min(max($px, $start), $gap_x1 - $width)}]
          set x [expr {$row_x0 + (($x - $row_x0) / $pitch) * $pitch}]
          foreach candidate [list $x [expr {$x - $pitch}] [expr {$x + $pitch}] [expr {$x + 2 * $pitch}]] {
            set left  [expr {$candidate - $start}]
            set right [expr {$gap_x1 - $candidate - $width}]
            if {$left < 0 || $right < 0 || $left == $pitch || $right == $pitch} continue
            set cost [expr {abs($candidate - $px) + abs($y - $py)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $candidate $y $orient]
            }
          }
        }
        set start [expr {max($start, $span_x1)}]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free sites within 40 rows of $point"
  }
  lrange $best 1 end
}

# A resized cell stays where it is if its new width fits there.
proc fits_in_place {inst} {
  global taken
  set box [$inst getBBox]
  set y [$box yMin]
  if {![$inst isPlaced] || ![dict exists $::rows $y]} {
    return 0
  }
  foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
    lassign $span x0 x1
    if {$x0 < [$box xMax] && $x1 > [$box xMin]} {
      return 0
    }
  }
  foreach segment [dict get $::rows $y] {
    lassign $segment row_x0 row_x1
    if {[$box xMin] >= $row_x0 && [$box xMax] <= $row_x1} {
      return 1
    }
  }
  return 0
}

set fill_taken 0
foreach inst $changed {
  set master [$inst getMaster]
  if {[dict exists $start_cells [$inst getName]] && [fits_in_place $inst]} {
    lassign [$inst getLocation] x y
  } else {
    lassign [free_spot [$master getWidth] [$master getHeight] [inst_centre $inst]] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set x1 [expr {$x + [$master getWidth]}]
  dict lappend taken $y [list $x $x1]

  set kept {}
  foreach fill [expr {[dict exists $fill_rows $y] ? [dict get $fill_rows $y] : {}}] {
    set fill_box [$fill getBBox]
    if {[$fill_box xMax] <= $x || [$fill_box xMin] >= $x1} {
      lappend kept $fill
    } else {
      odb::dbInst_destroy $fill
      incr fill_taken
    }
  }
  dict set fill_rows $y $kept
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# A net that lost or gained a pin is routed again from nothing, so that no
# old wire is left on a pin that has changed nets.
foreach net [dict keys $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_functional_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

extract_corners 6_0_eco_after
report_slack "after the change"
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  report_checks -path_delay min_max -group_path_count 3 -fields {fanout cap} -digits 3
  error "eco: the routed change misses setup or hold"
}

# ----------------------------------------------------------------------------
# Frozen parts
# ----------------------------------------------------------------------------

# Macros, pins, outline and the clock trees' cells must be as they were.
set faults 0
foreach inst [concat $macros $clock_cells] {
  set name [$inst getName]
  if {[dict get $start_cells $name] ne [placement_of $inst]} {
    say "FAULT: $name moved or changed"
    incr faults
  }
}
foreach bterm [$block getBTerms] {
  if {[dict get $start_pins [$bterm getName]] ne [pin_shape $bterm]} {
    say "FAULT: pin [$bterm getName] moved"
    incr faults
  }
}
if {[outline] ne $start_outline} {
  say "FAULT: the die or core area changed"
  incr faults
}
dict for {net leaf} $leaves {
  if {[load_count $net] > $fanout_max} {
    say "FAULT: clock leaf [$net getName] has [load_count $net] loads"
    incr faults
  }
}

# ----------------------------------------------------------------------------
# Cells added and moved
# ----------------------------------------------------------------------------

set added   0
set moved   0
set resized 0
set removed 0
set altered [dict create]
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst]} continue
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    say "added   $name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    dict set altered $name 1
    say "resized $name $master -> [[$inst getMaster] getName]"
  }
  if {[list $x $y $orient] ne [concat [$inst getLocation] [$inst getOrient]]} {
    incr moved
    dict set altered $name 1
    say "moved   $name"
  }
}
dict for {name placement} $start_cells {
  if {![dict exists $present $name]} {
    incr removed
    say "removed $name [lindex $placement 0]"
  }
}

set fill_now 0
set fill_same 0
foreach inst [$block getInsts] {
  if {![is_fill $inst]} continue
  incr fill_now
  if {[dict exists $start_fill [$inst getName]] && [dict get $start_fill [$inst getName]] eq [placement_of $inst]} {
    incr fill_same
  }
}

set end_chains [dict map {index chain} [scan_chains] { llength $chain }]
dict for {index length} $end_chains {
  say [format "scan chain %d: %d flip-flops, %d in the base" $index $length [dict get $start_chains $index]]
}
say "fill cells: [dict size $start_fill] in the base, $fill_taken taken out, [expr {$fill_now - $fill_same}] put in"
say "cells added $added, moved $moved, resized $resized, removed $removed; added, moved or resized\
  [expr {$added + [dict size $altered]}]"
close $report

if {$faults} {
  error "eco: $faults frozen parts changed"
}

write_db $::env(RESULTS_DIR)/5_route.odb
