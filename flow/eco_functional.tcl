# ============================================================================
# eco_functional.tcl : metal-only change on the base's spare cells
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_query.tcl]
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]

# The base flow repairs the advance controllers' gate enables 1.2 ns inside
# the period to leave room for these taps, and its SDC carries that bound.
# The change itself is timed against the full period.
set grant_enables [get_pins -quiet {u_advance_l0.*/GATE u_advance_l1.*/GATE}]
if {[llength $grant_enables] == 0} {
  error "eco: no clock gate enable found in the advance controllers"
}
unset_path_exceptions -to $grant_enables
write_sdc $::env(RESULTS_DIR)/6_0_eco_timed.sdc
set channel [open $::env(RESULTS_DIR)/6_0_eco_timed.sdc]
set statements [split [string map [list "\\\n" " "] [read $channel]] "\n"]
close $channel
foreach statement $statements {
  if {[string match "set_max_delay*" $statement] && [string match "*u_advance_l*/GATE*" $statement]} {
    error "eco: the flow's bound on the advance controllers' gate enables is still set"
  }
}

# Global routing layers and capacities, as the first route had them
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set fanout_max 8
set report     [open $::env(ECO_REPORT) w]

# Spare flip-flops keep their names, and the proofs pair them with the RTL's
# registers by this map.
set register_map [open [file rootname $::env(ECO_REPORT)].registers w]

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

# Every special wire of the supply nets, for the check that the grid stays
proc supply_wiring {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        set layer [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}

set start_supply [supply_wiring]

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

set touched_nets [dict create]
set spare_of     [dict create]

proc touch {net} {
  dict set ::touched_nets $net 1
}

# The grant's registers of a controller; the ECO's logic takes the spares
# nearest to them.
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

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  touch $net
  return $net
}

# Tie nets of the spares: net -> 1
proc is_tie_net {net} {
  set driver [driver_of $net]
  expr {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

proc connect {inst connections} {
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [[$inst getMaster] getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      touch $old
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
  [$driver getInst] setDoNotTouch 0
  $driver disconnect
  $driver connect $upstream
  touch $net
  return $upstream
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Unused spares by type. A gate is unused while its output is open, a
# flip-flop while its D is tied.
set spares [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_clock_* [$inst getName]]} continue
  set type [regsub {^sg13g2_} [[$inst getMaster] getName] {}]
  if {[string match tie* $type]} continue
  if {[string match sdf* $type]} {
    set unused [is_tie_net [[$inst findITerm D] getNet]]
  } else {
    set unused [expr {[[output_of $inst] getNet] eq "NULL"}]
  }
  if {$unused} {
    dict lappend spares $type $inst
  }
}
set spares_at_start [dict map {type cells} $spares { llength $cells }]

# Nearest unused spare of a type to a point, taken for the named gate of the
# change, from the islands whose names start with the prefix while they
# have one. Its tied inputs are freed, and it is no longer dont_touch.
proc spare_cell {name type point {prefix spare_}} {
  if {![dict exists $::spares $type] || ![llength [dict get $::spares $type]]} {
    error "eco: no spare $type is left for $name"
  }
  set candidates {}
  foreach inst [dict get $::spares $type] {
    if {[string match ${prefix}* [$inst getName]]} {
      lappend candidates $inst
    }
  }
  if {![llength $candidates]} {
    set candidates [dict get $::spares $type]
  }
  set best ""
  foreach inst $candidates {
    set distance [manhattan [inst_centre $inst] $point]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  lassign $best distance inst
  dict set ::spares $type [lsearch -all -inline -not -exact [dict get $::spares $type] $inst]
  dict set ::spare_of $name $inst
  $inst setDoNotTouch 0
  say [format "%-40s %-10s %s, %.1f um away" $name $type [$inst getName] $distance]
  return $inst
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

# A spare flip-flop's group clock gate opens: its enable leaves the gate's
# enable flip-flop for the tie-high cell beside the gate. The gate's other
# spares are clocked from then on too.
proc open_spare_gate {flop} {
  set driver [driver_of [[$flop findITerm CLK] getNet]]
  while {$driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "" || ![regexp {^spare_clock_(.+)_gate$} [[$driver getInst] getName] -> group]} {
    error "eco: no spare clock gate above [$flop getName]"
  }
  set gate [$driver getInst]
  set high [$::block findNet "spare_clock_${group}_tiehi_net"]
  if {$high eq "NULL"} {
    error "eco: [$gate getName] has no tie-high net beside it"
  }
  if {[[$gate findITerm GATE] getNet] eq $high} {
    return
  }
  $high setDoNotTouch 0
  connect $gate [list GATE $high]
  $high setDoNotTouch 1
  say "gate [$gate getName] opened for [$flop getName]"
}

# A spare flip-flop near the controller takes the register: RESET_B from
# the controller's reset tree, while its clock leaf, scan enable and place in
# the chain stay. Its Q net, which feeds the next link of the chain, becomes
# the register's output, and the change connects its D. Returns that net.
proc spare_flop {controller name} {
  regexp {_l([0-9])$} $controller -> list
  set flop [spare_cell $name sdfrbpq_1 [grant_centre $controller] spare_a$list]

  set reference ""
  foreach inst [$::block getInsts] {
    if {[string match "$controller.bank_pair*" [$inst getName]]} {
      set reference $inst
      break
    }
  }
  set reset_nets [pin_nets RESET_B [net_source [[$reference findITerm RESET_B] getNet]]]
  set reset [net_for $reset_nets [inst_centre $flop]]
  connect $flop [list RESET_B $reset]
  dict set reset_nets $reset [load_count $reset]

  open_spare_gate $flop

  set q [[$flop findITerm Q] getNet]
  touch $q
  puts $::register_map "[$flop getName] $name"
  say [format "flop %s: %s, clock %s, reset %s, Q %s" $name [$flop getName] \
    [[[$flop findITerm CLK] getNet] getName] [$reset getName] [$q getName]]
  return $q
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

# The routes of the nets that the change touches are updated at the end of
# the session.
global_route -start_incremental

say "change: $::env(ECO_CHANGE)"
source $::env(ECO_CHANGE)

# A tie cell whose loads have all been taken keeps its net, so that the
# netlist keeps the cell.
report_slack "change, wires of new nets not yet routed"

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
set grant_slack ""
foreach pin $grant_enables {
  set slack [get_property $pin slack_max]
  if {$grant_slack eq "" || $slack < $grant_slack} {
    set grant_slack $slack
  }
}
say "advance controllers' gate enables after the change: worst setup [format %.3f $grant_slack] ns"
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
set fill_changed [expr {[dict size $start_fill] - $fill_same + $fill_now - $fill_same}]

# A metal-only change adds, removes, moves and resizes nothing, fill
# included, and leaves the supply wiring and the chains as they were.
set cell_changes [expr {$added + $moved + $resized + $removed}]
if {$cell_changes} {
  say "FAULT: $cell_changes cells added, moved, resized or removed"
  incr faults
}
if {$fill_changed} {
  say "FAULT: $fill_changed fill cells changed"
  incr faults
}
if {[supply_wiring] ne $start_supply} {
  say "FAULT: the supply wiring changed"
  incr faults
}
set end_chains [dict map {index chain} [scan_chains] { llength $chain }]
dict for {index length} $end_chains {
  say [format "scan chain %d: %d flip-flops, %d in the base" $index $length [dict get $start_chains $index]]
  if {$length != [dict get $start_chains $index]} {
    say "FAULT: scan chain $index changed length"
    incr faults
  }
}

# Nets that the change taps must stay within the cells' fanout limit.
foreach net [dict keys $touched_nets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[load_count $net] > $fanout_max} {
    say "FAULT: [$net getName] drives [load_count $net] loads, over $fanout_max"
    incr faults
  }
}

# Spares left, by type and by the kind of island
set left [dict create]
dict for {type cells} $spares {
  foreach inst $cells {
    regexp {^spare_([a-z]+)} [$inst getName] -> kind
    dict incr left "$type $kind"
  }
}
foreach key [lsort [dict keys $left]] {
  lassign $key type kind
  say [format "spares left: %-10s %-3s %d" $type $kind [dict get $left $key]]
}
dict for {type count} $spares_at_start {
  say [format "spares used: %-10s %d of %d" $type [expr {$count - [llength [dict get $spares $type]]}] $count]
}
say "fill cells: [dict size $start_fill] in the base, $fill_now now, $fill_changed changed"
say "cells added $added, moved $moved, resized $resized, removed $removed; nets rerouted [dict size $touched_nets]"
close $report
close $register_map

if {$faults} {
  error "eco: $faults frozen parts changed"
}

write_db $::env(RESULTS_DIR)/5_route.odb
