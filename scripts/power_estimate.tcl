# ============================================================================
# power_estimate.tcl : workload power of a layout stage, for comparing steps
# ============================================================================

# Estimates the workload power of a saved stage with the pin activity of an
# earlier sign-off run. Cells that keep their names take their activity from
# that run. Clock-tree buffers and clock gates are renamed from one tree to
# the next, so their activity is derived here: a gate passes the clock in the
# share of cycles that its enable is high, and a buffer or inverter takes the
# activity of the gate or port above it. Only comparisons between stages and
# runs are meaningful, since wires are estimated.
#
# Environment: ESTIMATE_DB, ESTIMATE_SDC, ESTIMATE_ACTIVITY, ESTIMATE_LIBS
# (typical first), ESTIMATE_RC, ESTIMATE_STAGE (placement or global_routing),
# ESTIMATE_OUT.

foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_db  $::env(ESTIMATE_DB)
read_sdc $::env(ESTIMATE_SDC)
set_propagated_clock [all_clocks]
source $::env(ESTIMATE_RC)
estimate_parasitics -$::env(ESTIMATE_STAGE)

# ----------------------------------------------------------------------------
# Activity of the earlier run
# ----------------------------------------------------------------------------

namespace eval ::so {}
set source [open $::env(ESTIMATE_ACTIVITY)]
set count 0
while {[gets $source line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    set activity([string map {\\ {}} $name]) [list $density $duty]
    incr count
  }
}
close $source
if {$count == 0} {
  error "no pin activity read from $::env(ESTIMATE_ACTIVITY)"
}

set block [ord::get_db_block]

proc is_clock_cell {inst} {
  regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName].[[$iterm getMTerm] getName]"]
}

# Clock nets: those that reach a register's or gate's clock pin
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver ne "" && [is_clock_cell [$driver getInst]]} {
    dict set clock_cells [$driver getInst] 1
  }
}

# The earlier run counts transitions per second, the constraints per ns.
proc set_pin_activity {iterm density duty} {
  set path "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set_power_activity -pins [get_pins $path] -density [expr {$density * 1e-9}] -duty $duty
}

# Pins of other cells keep the activity of their name
set annotated 0
set missing 0
foreach inst [$block getInsts] {
  if {[dict exists $clock_cells $inst]} continue
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP_PRE}} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set name [pin_name $iterm]
    if {[info exists activity($name)]} {
      set_pin_activity $iterm {*}$activity($name)
      incr annotated
    } else {
      if {[incr missing] <= 5} {
        puts "no activity of the earlier run: $name"
      }
    }
  }
}

# Clock cells: density and duty at a net, walking up to a port or gate
proc net_activity {net} {
  global activity
  foreach bterm [$net getBTerms] {
    return $activity([$bterm getName])
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return {0 0}
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {lgcp} $master]} {
    lassign [net_activity [[$inst findITerm CLK] getNet]] density duty
    set enable [[$inst findITerm GATE] getNet]
    set open 0.0
    foreach iterm [$enable getITerms] {
      set name [pin_name $iterm]
      if {[info exists activity($name)]} {
        set open [lindex $activity($name) 1]
        break
      }
    }
    return [list [expr {$density * $open}] [expr {$duty * $open}]]
  }
  if {[regexp {^sg13g2_(buf|inv)_} $master]} {
    lassign [net_activity [[$inst findITerm A] getNet]] density duty
    if {[string match sg13g2_inv_* $master]} {
      set duty [expr {1.0 - $duty}]
    }
    return [list $density $duty]
  }
  set name [pin_name $driver]
  if {[info exists activity($name)]} {
    return $activity($name)
  }
  return {0 0}
}

set clock_pins 0
foreach inst [dict keys $clock_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set_pin_activity $iterm {*}[net_activity $net]
    incr clock_pins
  }
}
puts "ACTIVITY named $annotated, derived $clock_pins clock-cell pins, $missing pins without a name in the earlier run"

# ----------------------------------------------------------------------------
# Power by kind
# ----------------------------------------------------------------------------

report_power -digits 4
set sizes [dict create]
foreach inst [dict keys $clock_cells] {
  dict incr sizes [[$inst getMaster] getName]
}
puts "CLOCK CELLS [dict size $clock_cells]"
dict for {master number} $sizes {
  puts [format "  %-20s %5d" $master $number]
}

# Clock cells on free-running and on gated branches
set free {}
set gated {}
foreach inst [dict keys $clock_cells] {
  set output [expr {[regexp {lgcp} [[$inst getMaster] getName]] ? "GCLK" : "X"}]
  set iterm [$inst findITerm $output]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm Y]
  }
  set density [lindex [net_activity [$iterm getNet]] 0]
  set core [lindex $activity(core_clk) 0]
  if {$density > 0.9 * $core || [regexp {lgcp} [[$inst getMaster] getName]]} {
    lappend free [$inst getName]
  } else {
    lappend gated [$inst getName]
  }
}
foreach {label names} [list free-running $free gated $gated] {
  set file [file join $::env(ESTIMATE_OUT) clock_cells_$label.txt]
  report_power -instances [get_cells $names] -digits 6 > $file
  set total 0.0
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+\S+$} $line -> value] && [string is double $value]} {
      set total [expr {$total + $value}]
    }
  }
  close $source
  puts [format "CLOCK %-13s %5d cells %8.3f mW" $label [llength $names] [expr {$total * 1e3}]]
}
