# ============================================================================
# eco_room.tcl : room for the grant ECO at each advance controller
# ============================================================================

source [file join [file dirname [info script]] .. flow eco_query.tcl]

set out          $::env(ROOM_OUT)
set fanout_max   8
set margin_um    20.0
set reach_um     50.0
set sinks_needed 2
set shown        4

foreach lef $::env(ROOM_LEFS) {
  read_lef $lef
}
foreach lib $::env(ROOM_LIBS) {
  read_liberty $lib
}
read_def $::env(ROOM_DEF)

set ::clock_tree_built 1
set ::MODE func
read_sdc $::env(ROOM_SDC)

# The two clocks are asynchronous, and each path search would say so again.
suppress_message STA 1010

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open [file join $out room.rpt] w]

proc say {line} {
  puts $line
  puts $::report $line
}

# ----------------------------------------------------------------------------
# Extracted wires, slow corner
# ----------------------------------------------------------------------------

# As in the flow's ECO stage, the slow corner is the nominal extraction with
# the capacitance taken 12% higher, as the sign-off command times it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ROOM_RULES)
set nominal_spef [file join $out nominal.spef]
write_spef $nominal_spef

set channel [open $nominal_spef]
set nominal [read $channel]
close $channel
if {![regsub -line {^\*C_UNIT 1 PF$} $nominal {*C_UNIT 1.12 PF} scaled]} {
  error "eco_room: $nominal_spef has no capacitance unit of 1 PF"
}
set slow_spef [file join $out slow.spef]
set channel [open $slow_spef w]
puts -nonewline $channel $scaled
close $channel
read_spef $slow_spef

# ----------------------------------------------------------------------------
# Advance controllers
# ----------------------------------------------------------------------------

set controllers {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_advance_l[0-9]+)\.} [$inst getName] -> prefix] && $prefix ni $controllers} {
    lappend controllers $prefix
  }
}
set controllers [lsort $controllers]
if {![llength $controllers]} {
  error "eco_room: no cell of an advance controller (u_advance_l*) in $::env(ROOM_DEF)"
}

# Banks of a controller are the SRAMs named after its list.
proc banks_of {controller} {
  regsub {^u_advance_} $controller {u_bank_} bank_prefix
  get_cells -quiet "${bank_prefix}_*.u_macro"
}

# ----------------------------------------------------------------------------
# Grant paths
# ----------------------------------------------------------------------------

# Endpoints of the grant at each controller: the banks' enables and
# addresses, the oldest pair with the pair beyond the window, and the pair
# and beat counters of each bank.
proc grant_endpoints {controller} {
  set banks [banks_of $controller]
  if {![llength $banks]} {
    error "eco_room: $controller has no bank u_bank_*"
  }
  set groups [dict create]
  dict set groups enables     [get_pins -of_objects $banks -filter "name =~ A_MEN || name =~ A_WEN || name =~ A_REN"]
  dict set groups addresses   [get_pins -of_objects $banks -filter "name =~ A_ADDR*"]
  dict set groups oldest_pair [get_pins -quiet [list "$controller.oldest_pair*/D" "$controller.overwrite_pair*/D"]]
  dict set groups counters    [get_pins -quiet [list "$controller.bank_pair*/D" "$controller.bank_beats*/D"]]
  dict for {group pins} $groups {
    if {![llength $pins]} {
      error "eco_room: $controller has no endpoint in group $group"
    }
  }
  return $groups
}

set grant_groups [dict create]
set worst_grant  [dict create]
say "Grant paths: setup at the slow corner, func mode, extracted wires with C x 1.12"
say [format "  %-14s %-12s %9s %10s %8s  %s" controller group endpoints "slack ns" "< 0.5" "worst path"]
foreach controller $controllers {
  set groups [grant_endpoints $controller]
  dict set grant_groups $controller $groups
  dict set worst_grant $controller 1e9
  dict for {group pins} $groups {
    set worst 1e9
    set worst_pin ""
    set tight 0
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} continue
      if {$slack < 0.5} {
        incr tight
      }
      if {$slack < $worst} {
        set worst $slack
        set worst_pin $pin
      }
    }
    if {$worst_pin eq ""} {
      error "eco_room: no endpoint of $controller $group is timed"
    }
    set path [find_timing_paths -to $worst_pin -path_delay max -group_path_count 1]
    set start [get_full_name [get_property $path startpoint]]
    say [format "  %-14s %-12s %9d %10.3f %8d  %s -> %s" $controller $group [llength $pins] $worst $tight \
      $start [get_full_name $worst_pin]]
    if {$worst < [dict get $worst_grant $controller]} {
      dict set worst_grant $controller $worst
    }
  }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The grant region is the box of the registers at the grant's endpoints,
# where the ECO's cells go; the whole region holds every cell named after
# the controller.
set regions [dict create]
foreach controller $controllers {
  set grant_cells {}
  foreach pin [concat {*}[dict values [dict get $grant_groups $controller]]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match "$controller.*" [$inst getName]]} {
      lappend grant_cells $inst
    }
  }
  set grant_cells [lsort -unique $grant_cells]

  set all_cells {}
  foreach inst [$block getInsts] {
    if {[string match "$controller.*" [$inst getName]]} {
      lappend all_cells $inst
    }
  }

  dict set regions $controller grant [grow [box_of $grant_cells] $margin_um]
  dict set regions $controller whole [grow [box_of $all_cells] $margin_um]
  dict set regions $controller grant_cells [llength $grant_cells]
  dict set regions $controller whole_cells [llength $all_cells]
}

# ----------------------------------------------------------------------------
# Free sites and density
# ----------------------------------------------------------------------------

# Sites under fill are free to the ECO, which takes the fill out first.
proc site_use {box} {
  global block dbu
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set flop_width [[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getWidth]

  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1} continue
    if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
    set pitch [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    set first [expr {max(0, ($x0 - $origin + $pitch - 1) / $pitch)}]
    set last  [expr {min([$row getSiteCount], ($x1 - $origin) / $pitch)}]
    if {$last > $first} {
      lappend rows [list [$row_box yMin] $origin $pitch $first $last]
    }
  }

  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_fill $inst]} continue
    set inst_box [$inst getBBox]
    if {[$inst_box xMax] <= $x0 || [$inst_box xMin] >= $x1} continue
    if {[$inst_box yMax] <= $y0 || [$inst_box yMin] >= $y1} continue
    dict lappend occupied [$inst_box yMin] [list [$inst_box xMin] [$inst_box xMax]]
  }

  set sites 0
  set free 0
  set gaps 0
  foreach row $rows {
    lassign $row y origin pitch first last
    set used [lrepeat [expr {$last - $first}] 0]
    if {[dict exists $occupied $y]} {
      foreach span [dict get $occupied $y] {
        lassign $span xa xb
        set from [expr {max($first, ($xa - $origin) / $pitch)}]
        set to   [expr {min($last, ($xb - $origin + $pitch - 1) / $pitch)}]
        for {set site $from} {$site < $to} {incr site} {
          lset used [expr {$site - $first}] 1
        }
      }
    }
    set flop_sites [expr {($flop_width + $pitch - 1) / $pitch}]
    set run 0
    foreach bit [concat $used 1] {
      if {$bit} {
        incr gaps [expr {$run / $flop_sites}]
        set run 0
      } else {
        incr run
        incr free
      }
    }
    incr sites [expr {$last - $first}]
  }
  list $sites $free $gaps
}

say ""
say "Regions: cells' bounding box grown by $margin_um um, fill counted free"
say [format "  %-14s %-6s %6s  %-30s %8s %8s %8s %9s" controller region cells "box (um)" sites free density "flop gaps"]
set region_use [dict create]
foreach controller $controllers {
  foreach region {grant whole} {
    set box [dict get $regions $controller $region]
    lassign [site_use $box] sites free gaps
    set density [expr {$sites ? 100.0 * ($sites - $free) / $sites : 0.0}]
    dict set region_use $controller $region [list $sites $free $density $gaps]
    say [format "  %-14s %-6s %6d  %-30s %8d %8d %7.1f%% %9d" $controller $region \
      [dict get $regions $controller ${region}_cells] [format "%.1f %.1f %.1f %.1f" {*}$box] \
      $sites $free $density $gaps]
  }
}
say [format "  (flop gaps: free runs that hold one sg13g2_sdfrbpq_1, %.2f um wide)" [um [[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getWidth]]]

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# The phase counter's flip-flops need ungated core_clk leaves. The nearest
# leaves are listed, then every leaf with free fanout within reach, and
# further ones until two free sinks are found.
set leaves [clock_leaves]
say ""
say "Clock leaves nearest each grant region (drivers of register clock pins), fanout limit $fanout_max;"
say "distance from the region to the leaf's nearest pin"
say [format "  %-14s %-36s %-14s %-10s %5s %5s %8s  %s" controller leaf cell clock loads free "dist um" "gate or SRAM"]
set leaf_room [dict create]
foreach controller $controllers {
  set box [dict get $regions $controller grant]
  set near {}
  dict for {net leaf} $leaves {
    lassign $leaf inst loads root gates sram
    lappend near [list [net_distance $box $net] $inst $loads $root $gates $sram]
  }
  set listed 0
  set found 0
  set within 0
  foreach item [lsort -real -index 0 $near] {
    lassign $item distance inst loads root gates sram
    set free [expr {$fanout_max - $loads}]
    set open [expr {$free > 0 && ![llength $gates] && !$sram && $root eq "core_clk"}]
    set note [expr {[llength $gates] ? [lindex $gates 0] : ($sram ? "SRAM branch" : "-")}]
    if {$listed < $shown || ($open && ($found < $sinks_needed || $distance <= $reach_um))} {
      say [format "  %-14s %-36s %-14s %-10s %5d %5d %8.1f  %s" $controller [$inst getName] \
        [[$inst getMaster] getName] $root $loads $free $distance $note]
      incr listed
    }
    if {$open} {
      incr found $free
      if {$distance <= $reach_um} {
        incr within $free
      }
    }
    if {$listed >= $shown && $found >= $sinks_needed && $distance > $reach_um} break
  }
  dict set leaf_room $controller $within
  say [format "  %-14s free sinks on ungated core_clk leaves within %.0f um: %d" $controller $reach_um $within]
}

# ----------------------------------------------------------------------------
# Reset and scan enable nets
# ----------------------------------------------------------------------------

# Each new flip-flop takes its controller's reset and scan_en, so a net of
# each with a free load is wanted near the grant region.
say ""
say "Reset and scan enable nets with free fanout nearest each grant region"
say [format "  %-14s %-8s %-36s %5s %5s %8s" controller pin net loads free "dist um"]
set enable_nets [pin_nets SCE [list scan_en 0]]
foreach controller $controllers {
  set box [dict get $regions $controller grant]
  set reference [lindex [get_pins -quiet "$controller.bank_pair*/RESET_B"] 0]
  set reset_source [net_source [[sta::sta_to_db_pin $reference] getNet]]
  foreach {pin nets} [list RESET_B [pin_nets RESET_B $reset_source] SCE $enable_nets] {
    set near {}
    dict for {net loads} $nets {
      if {$loads < $fanout_max} {
        lappend near [list [net_distance $box $net] $net $loads]
      }
    }
    foreach item [lrange [lsort -real -index 0 $near] 0 1] {
      lassign $item distance net loads
      say [format "  %-14s %-8s %-36s %5d %5d %8.1f" $controller $pin [$net getName] $loads \
        [expr {$fanout_max - $loads}] $distance]
    }
  }
  say [format "  %-14s reset from %s" $controller [lindex $reset_source 0]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chains [scan_chains]
say ""
say "Scan chains: flip-flops from scan_in"
set total 0
foreach index [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $index]
  if {![llength $chain]} {
    error "eco_room: scan chain $index reaches no flip-flop"
  }
  set clock [lindex [clock_source [[[lindex $chain 0] findITerm CLK] getNet]] 0]
  say [format "  chain %d: %5d flip-flops on %s" $index [llength $chain] $clock]
  incr total [llength $chain]
}
say "  total $total"

# A segment costs the wire that a flip-flop at the grant region's centre adds
# when it is stitched between the segment's ends.
say ""
say "Scan segments nearest each grant region, the best of each core_clk chain"
say [format "  %-14s %5s %11s %9s  %s" controller chain position "added um" segment]
set best_segments [dict create]
foreach controller $controllers {
  set point [centre [dict get $regions $controller grant]]
  set per_chain {}
  dict for {index chain} $chains {
    set best [nearest_segment [dict create $index $chain] $point core_clk]
    if {$best ne ""} {
      lappend per_chain $best
    }
  }
  set per_chain [lsort -real -index 0 $per_chain]
  dict set best_segments $controller [lindex $per_chain 0]
  foreach item [lrange $per_chain 0 2] {
    lassign $item added index position from to
    say [format "  %-14s %5d %4d of %-4d %9.1f  %s -> %s" $controller $index $position \
      [llength [dict get $chains $index]] $added [$from getName] [$to getName]]
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# The design plan keeps the regions below 60% density, two sinks free on the
# clock leaves, and about 0.5 ns of slack on the grant path for the ECO's term.
say ""
say "Summary"
set short 0
foreach controller $controllers {
  lassign [dict get $region_use $controller grant] sites free density gaps
  set slack  [dict get $worst_grant $controller]
  set within [dict get $leaf_room $controller]
  lassign [dict get $best_segments $controller] added chain
  set verdicts {}
  lappend verdicts [expr {$slack >= 0.5 ? "slack" : "SLACK SHORT"}]
  lappend verdicts [expr {$within >= $sinks_needed ? "leaves" : "LEAVES SHORT"}]
  lappend verdicts [expr {$density < 60.0 && $gaps >= $sinks_needed ? "sites" : "SITES SHORT"}]
  if {[string match "*SHORT*" $verdicts]} {
    incr short
  }
  say [format "  %s: grant slack %.3f ns, density %.1f%%, %d free sites, %d free clock sinks within %.0f um, scan chain %d at %.1f um: %s" \
    $controller $slack $density $free $within $reach_um $chain $added [join $verdicts ", "]]
}
say "eco_room: $short of [llength $controllers] controllers short of room"
close $report
