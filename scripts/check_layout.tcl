# ============================================================================
# check_layout.tcl : constraints, macros and supplies of a placed DEF
# ============================================================================

set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every query of the constraints must find something: an empty match is a
# constraint that applies to nothing.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command checked_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    set found [checked_@COMMAND@ {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      fail "constraint query matches nothing: @COMMAND@ $args"
    }
    return $found
  }]
}

read_sdc $::env(CHECK_SDC)

foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename checked_$command $command
}

# Reset inputs carry only a delay bound, so the missing input delay is not
# asked for here.
set report [file join [file dirname $::env(CHECK_LOG)] check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_output_delay -multiple_clock -no_clock \
            -loops -generated_clocks > $report
set text [string trim [read [set channel [open $report]]]]
close $channel
if {$text ne ""} {
  puts $text
  fail "check_setup reports unconstrained or unclocked paths"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]

  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "$name is turned [$inst getOrient]; only R0 and MX cross its supply pins with level Metal5 straps"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "$name is off the manufacturing grid"
  }
}

foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    set kind [$mterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [[$inst getITerm $mterm] getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$open_supplies < 10} {
        fail "[$inst getName]/[$mterm getName] is not on a [string tolower $kind] net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies >= 10} {
  fail "$open_supplies supply pins in all are not on a supply net"
}

# Cells are not on their rows before detailed placement, so the grid is
# checked for connection to its pins and macros alone.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {![llength [$net getSWires]]} {
    fail "[$net getName] has no supply wiring"
  } elseif {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fail "[$net getName]: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_layout: $failures failures in $::env(CHECK_DEF) with $::env(CHECK_SDC)"
  exit 1
}
puts "check_layout: $::env(CHECK_DEF) passes with $::env(CHECK_SDC)"
