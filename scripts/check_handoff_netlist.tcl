# ============================================================================
# check_handoff_netlist.tcl : netlist linked, connections listed
# ============================================================================

set view [file tail $::env(CHECK_NETLIST)]
foreach lef $::env(CHECK_KIT_LEFS) {
  read_lef $lef
}

# The netlists are linked on LEF alone, as a layout tool reads them. The
# kit's Liberty cells have no supply pins, so a link on Liberty drops every
# supply connection.
suppress_message ORD 2011
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
set block [ord::get_db_block]

# Supply pins: each on the net of its own kind, and the nets on ports
set supplies [dict create]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      incr unconnected
      continue
    }
    dict lappend supplies $kind [$net getName]
  }
}
set expected [dict create]
foreach {kind net} $::env(CHECK_SUPPLIES) {
  dict set expected $kind $net
}
if {[dict size $expected]} {
  if {$unconnected} {
    error "$view: $unconnected supply pins are unconnected"
  }
  dict for {kind net} $expected {
    if {![dict exists $supplies $kind]} {
      error "$view: no $kind pin is connected"
    }
    set others [lsort -unique [lsearch -all -inline -not -exact [dict get $supplies $kind] $net]]
    if {[llength $others]} {
      error "$view: $kind pins on [lrange $others 0 4], not $net"
    }
    if {![llength [[$block findNet $net] getBTerms]]} {
      error "$view: $net is not a port"
    }
    puts "$view: [llength [dict get $supplies $kind]] $kind pins, all on $net"
  }
} elseif {[dict size $supplies]} {
  error "$view: [llength [concat {*}[dict values $supplies]]] supply pins are connected"
}

# Signal connections, one line a pin, for comparison between netlists
set listing [open $::env(CHECK_LISTING) w]
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  incr count
  puts $listing "[$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    puts $listing "  [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
}
close $listing
puts "$view: $count instances, [llength [$block getBTerms]] ports"
