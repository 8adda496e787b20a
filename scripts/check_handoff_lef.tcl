# ============================================================================
# check_handoff_lef.tcl : abstract view against the netlist
# ============================================================================

set view [file tail $::env(CHECK_LEF)]
foreach lef $::env(CHECK_KIT_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_lef $::env(CHECK_LEF)

set master [[ord::get_db] findMaster $::env(CHECK_TOP)]
if {$master eq "NULL"} {
  error "$view: no macro $::env(CHECK_TOP)"
}
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts [format "%s: %s, %.2f by %.2f um" $view [$master getType] \
        [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]]

# Pins by layer, signal pins against the netlist's ports
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  foreach layer $::env(CHECK_OPEN_LAYERS) {
    if {[dict exists $layers $layer]} {
      error "$view: pin [$mterm getName] lies on $layer"
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] $layers
  } else {
    lappend pins [$mterm getName]
  }
}
set ports [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
set missing [lmap port $ports { if {$port in $pins} continue; set port }]
set extra [lmap pin $pins { if {$pin in $ports} continue; set pin }]
puts "$view: [llength $pins] signal pins, [llength $ports] netlist ports"
if {[llength $missing] || [llength $extra]} {
  error "$view: pins missing [lrange $missing 0 9], pins not in the netlist [lrange $extra 0 9]"
}

foreach net $::env(CHECK_SUPPLIES) {
  if {![dict exists $supplies $net]} {
    error "$view: no supply pin $net"
  }
  puts "$view: supply pin $net, shapes by layer [dict get $supplies $net]"
  if {[dict keys [dict get $supplies $net]] ne $::env(CHECK_SUPPLY_LAYER)} {
    error "$view: supply pin $net is not on $::env(CHECK_SUPPLY_LAYER) alone"
  }
}

set blocked {}
foreach box [$master getObstructions] {
  dict incr blocked [[$box getTechLayer] getName]
}
puts "$view: obstructions by layer $blocked"
foreach layer $::env(CHECK_BLOCKED_LAYERS) {
  if {![dict exists $blocked $layer]} {
    error "$view: no obstruction on $layer"
  }
}
foreach layer $::env(CHECK_OPEN_LAYERS) {
  if {[dict exists $blocked $layer]} {
    error "$view: $layer is obstructed"
  }
}
