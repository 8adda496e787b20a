# ============================================================================
# handoff.tcl : views of the routed block for the chip
# ============================================================================

set_thread_count $::env(HANDOFF_THREADS)

# ----------------------------------------------------------------------------
# Netlists, abstract and parasitics
# ----------------------------------------------------------------------------

if {$::env(HANDOFF_STEP) eq "layout"} {
  read_db $::env(HANDOFF_DB)

  # Fill and decap cells have no signal pin and stay out of both netlists, as
  # they do in sign-off's LVS netlist. The antenna diodes stay in.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] ni {POWER GROUND}} }]
      if {1 ni $signals} {
        lappend physical [$master getName]
      }
    }
  }
  puts "left out of the netlists: $physical"

  write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
  write_verilog -remove_cells $physical -include_pwr_gnd $::env(HANDOFF_POWER_NETLIST)

  # Abstract with each used layer obstructed
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

  # Scan chains in shift order, each followed from its scan_in pin to its
  # scan_out pin
  source [file join [file dirname [info script]] eco_query.tcl]
  proc chain_output {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
      set next {}
      foreach current $frontier {
        foreach bterm [$current getBTerms] {
          if {[string match {scan_out\[*\]} [$bterm getName]]} {
            return [$bterm getName]
          }
        }
        foreach iterm [$current getITerms] {
          if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
            lappend next [[output_of [$iterm getInst]] getNet]
          }
        }
      }
      set frontier $next
    }
    return ""
  }

  set scan [open $::env(HANDOFF_SCAN) w]
  dict for {index chain} [scan_chains] {
    if {![llength $chain]} {
      error "scan_in\[$index\] reaches no flip-flop"
    }
    set clock [lindex [clock_source [[[lindex $chain 0] findITerm CLK] getNet]] 0]
    set output [chain_output [[[lindex $chain end] findITerm Q] getNet]]
    if {$output ne "scan_out\[$index\]"} {
      error "scan chain $index ends at '$output', not at scan_out\[$index\]"
    }
    puts "scan chain $index: $clock, [llength $chain] flip-flops"
    puts $scan "chain $index $clock [llength $chain] scan_in\[$index\] $output"
    # Names as the netlists give them, without the database's escapes
    set position 0
    foreach flop $chain {
      puts $scan "  [incr position] [string map {\\ {}} [$flop getName]]"
    }
  }
  close $scan

  # Spare cells with their island, place and use. A gate is used where its
  # output is connected, a flip-flop where its D is not on a tie net.
  set spares [open $::env(HANDOFF_SPARES) w]
  set used_count 0
  set spare_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(.+)_t?[0-9]+_[a-z0-9]+$} $name -> island]} continue
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} continue
    if {[string match sg13g2_sdf* $master]} {
      set driver [driver_of [[$inst findITerm D] getNet]]
      set used [expr {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
    } else {
      set used [expr {[[output_of $inst] getNet] ne "NULL"}]
    }
    lassign [inst_centre $inst] x y
    puts $spares [format "%-44s %-18s %-32s %9.2f %9.2f %s" $name $master $island $x $y [expr {$used ? "used" : "free"}]]
    incr spare_count
    incr used_count $used
  }
  close $spares
  puts "spare cells: $spare_count, $used_count of them used"

  # The kit's rules are nominal, and each corner's copy is scaled from
  # this extraction.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
  write_spef $::env(HANDOFF_NOMINAL_SPEF)

  exit
}

# ----------------------------------------------------------------------------
# Timing model or constraints at one corner
# ----------------------------------------------------------------------------

# Only this corner's libraries are loaded. With both corners in one session,
# the fast model took the slow corner's minimum period.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Constraints on the built clock tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

if {$::env(HANDOFF_STEP) eq "model"} {
  set library [file rootname [file tail $::env(HANDOFF_LIBERTY)]]
  write_timing_model -library_name $library $::env(HANDOFF_LIBERTY)
} else {
  write_sdc $::env(HANDOFF_WRITTEN_SDC)
}
