# ============================================================================
# worst_paths.tcl : worst setup paths of a routed DEF, slow corner
# ============================================================================

set count       [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 5}]
set wire_floor  0.100
set spare_reach 10.0

foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_def $::env(PATHS_DEF)

set ::clock_tree_built 1
set ::MODE func
read_sdc $::env(PATHS_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A given SPEF is read as it is, so that a layout can be timed on the
# sign-off's own extraction as well as on the flow's rules.
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
  puts "parasitics   $::env(PATHS_SPEF)"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PATHS_RULES)
  set spef [file join $::env(PATHS_OUT) slow.spef]
  write_spef $spef
  read_spef $spef
  puts "parasitics   extracted with $::env(PATHS_RULES)"
}
puts "layout       $::env(PATHS_DEF)"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  global micron
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [list [$inst getName] {*}[centre $inst]]
  }
}
puts "spare cells  [llength $spares]"

# A spare counts as beside a hop when its centre lies within spare_reach of
# the box spanned by the hop's driver and load, where the router may run.
proc spares_beside {x0 y0 x1 y1} {
  global spares spare_reach
  set left   [expr {min($x0, $x1) - $spare_reach}]
  set right  [expr {max($x0, $x1) + $spare_reach}]
  set bottom [expr {min($y0, $y1) - $spare_reach}]
  set top    [expr {max($y0, $y1) + $spare_reach}]
  set found {}
  foreach spare $spares {
    lassign $spare name x y
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      lappend found $name
    }
  }
  return $found
}

# The routed length is not read back from the DEF's wires, so a net is
# measured by the half perimeter of its cells' centres.
proc net_span {sta_net} {
  set net [sta::sta_to_db_net $sta_net]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Wire and pin load of a net, in fF, from the timer's own net report
proc net_load {sta_net} {
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $sta_net]
  set text [sta::redirect_string_end]
  if {![regexp {Pin capacitance: ([0-9.]+)} $text -> pins] ||
      ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
    error "no capacitance in the net report of [get_full_name $sta_net]"
  }
  list [expr {$wire * 1000.0}] [expr {$pins * 1000.0}]
}

proc cell_of {pin} {
  sta::sta_to_db_inst [get_cells -of_objects $pin]
}

proc ns {seconds} {
  format "%.3f" [expr {$seconds * 1e9}]
}

# ----------------------------------------------------------------------------
# One path
# ----------------------------------------------------------------------------

proc report_path {index path_end} {
  global wire_floor
  set points  [get_property $path_end points]
  set start   [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set slack   [get_property $path_end slack]
  set capture [ns [$path_end target_clk_delay]]

  # Launch clock arrival at the start register's clock pin
  set launch "port"
  set previous_arrival [get_property [lindex $points 0] arrival]
  set start_cell [get_cells -quiet -of_objects $start]
  if {$start_cell ne ""} {
    set clock_pins [get_pins -quiet -of_objects $start_cell -filter "is_clock == 1"]
    if {$clock_pins ne ""} {
      set vertex [lindex [[lindex $clock_pins 0] vertices] 0]
      set launch_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
      set launch [ns [$launch_path arrival]]
      set previous_arrival $launch
    }
  }

  set cell_delay 0.0
  set wire_delay 0.0
  set stages     0
  set hop_length 0.0
  set spans      0.0
  set cells      {}
  set wires      {}
  set beside     {}
  set driver     ""
  foreach point $points {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    set step    [expr {$arrival - $previous_arrival}]
    set previous_arrival $arrival
    if {[$pin is_driver] || $pin eq $start} {
      set cell_delay [expr {$cell_delay + $step}]
      if {$pin ne $start} {
        incr stages
      }
      set driver $pin
      set inst [get_cells -quiet -of_objects $pin]
      set name [expr {$inst eq "" ? [get_full_name $pin] : "[get_full_name $inst] ([get_property $inst ref_name])"}]
      set driven [get_nets -quiet -of_objects $pin]
      set load   [expr {$driven eq "" ? {0.0 0.0} : [net_load $driven]}]
      set span   [expr {$driven eq "" ? 0.0 : [net_span $driven]}]
      lappend cells [list $step $name {*}$load $span]
      continue
    }
    set wire_delay [expr {$wire_delay + $step}]
    set sta_net [get_nets -of_objects $pin]
    set net     [get_full_name $sta_net]
    set length  [net_span $sta_net]
    set spans [expr {$spans + $length}]
    if {$driver ne "" && [get_cells -quiet -of_objects $driver] ne "" && [get_cells -quiet -of_objects $pin] ne ""} {
      lassign [centre [cell_of $driver]] x0 y0
      lassign [centre [cell_of $pin]] x1 y1
      set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set hop_length [expr {$hop_length + $hop}]
      foreach spare [spares_beside $x0 $y0 $x1 $y1] {
        dict lappend beside $spare $net
      }
    }
    if {$step > $wire_floor} {
      lappend wires [list $step $net $length]
    }
  }

  set data [expr {$cell_delay + $wire_delay}]
  puts ""
  puts [format "path %d   slack %.3f ns   group %s" $index $slack [get_property [get_property $path_end endpoint_clock] full_name]]
  puts [format "  %-14s %s" start [get_full_name $start]]
  puts [format "  %-14s %s" end [get_full_name $end_pin]]
  puts [format "  %-14s %s ns at launch, %s ns at capture" "clock arrival" $launch $capture]
  puts [format "  %-14s %.3f ns in %d stages: cells %.3f ns, wires %.3f ns" "data delay" $data $stages $cell_delay $wire_delay]
  puts [format "  %-14s %s ns setup" "capture" [ns [$path_end margin]]]
  puts [format "  %-14s %.1f um from cell to cell, %.1f um of net half perimeters" "length" $hop_length $spans]
  set ranked [lsort -real -decreasing -index 0 $cells]
  foreach cell [lrange $ranked 0 2] {
    puts [format "  %-14s %.3f ns  %s, drives %.1f fF of wire and %.1f fF of pins over %.1f um" "cell" {*}$cell]
  }
  foreach wire [lsort -real -decreasing -index 0 $wires] {
    puts [format "  %-14s %.3f ns  %s  spans %.1f um" "wire" {*}$wire]
  }
  puts [format "  %-14s %d within %.0f um of a hop%s" "spare cells" [dict size $beside] $::spare_reach \
          [expr {[dict size $beside] ? ", e.g. [lindex [dict keys $beside] 0] at net [lindex [dict get $beside [lindex [dict keys $beside] 0]] 0]" : ""}]]

  # One line a path for the summary table
  set wire_load 0.0
  foreach cell $cells {
    set wire_load [expr {$wire_load + [lindex $cell 2]}]
  }
  puts [format "  %-14s %.1f fF driven by the path's cells" "wire load" $wire_load]
  lassign [lindex $ranked 0] top_delay top_cell
  return [format "%d\t%.3f\t%s\t%s\t%d\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.0f\t%.1f\t%d\t%.3f %s" \
            $index $slack [get_full_name $start] [get_full_name $end_pin] $stages $launch $capture \
            $data $cell_delay $wire_delay $hop_length $wire_load [dict size $beside] $top_delay $top_cell]
}

# ----------------------------------------------------------------------------
# Worst paths, one per endpoint
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 3
set rows {}
set index 0
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  if {$index == $count} {
    break
  }
  incr index
  lappend rows [report_path $index $path_end]
}

# Paths named from another layout are timed here as well, so that one path
# can be followed from release to release. Each entry is an endpoint pin, or
# a pin to pass through and an endpoint pin.
if {[info exists ::env(PATHS_FOLLOW)]} {
  foreach entry $::env(PATHS_FOLLOW) {
    incr index
    set pins {}
    foreach name $entry {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && $pin ne ""} {
        lappend pins $pin
      }
    }
    if {[llength $pins] < [llength $entry]} {
      puts "\npath $index   not in this layout: $entry"
      lappend rows "$index\tabsent\t[join $entry \t]"
      continue
    }
    if {[llength $pins] == 2} {
      set path_end [find_timing_paths -through [lindex $pins 0] -to [lindex $pins 1] -path_delay max]
    } else {
      set path_end [find_timing_paths -to [lindex $pins 0] -path_delay max]
    }
    lappend rows [report_path $index [lindex $path_end 0]]
  }
}

puts ""
puts "index\tslack\tstart\tend\tstages\tlaunch\tcapture\tdata\tcells\twires\thops_um\twire_fF\tspares\tlargest cell"
puts [join $rows "\n"]

set full [file join $::env(PATHS_OUT) paths.rpt]
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {input_pins cap slew fanout} -digits 3 > $full
