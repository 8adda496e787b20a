# ============================================================================
# pins.tcl : designed pin order by interface
# ============================================================================

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Bits first to last of a bus, found by query; a scalar port gives itself.
proc bits {name {first {}} {last {}}} {
  set found [dict create]
  foreach port [get_ports -quiet $name] {
    set port_name [get_name $port]
    if {![regexp {\[(\d+)\]$} $port_name -> index]} {
      set index 0
    }
    dict set found $index $port_name
  }
  if {![dict size $found]} {
    utl::error FLW 961 "No port matches $name"
  }
  if {$first eq ""} {
    set indices [lsort -integer [dict keys $found]]
    set first [lindex $indices 0]
    set last  [lindex $indices end]
  }
  set names {}
  for {set index $first} {$index <= $last} {incr index} {
    if {![dict exists $found $index]} {
      utl::error FLW 962 "$name has no bit $index"
    }
    lappend names [dict get $found $index]
  }
  return $names
}

# Pins in the order given along one edge, from start at pitch in um: west to
# east on the north and south edges, south to north on the east and west.
# Start and pitch are whole tracks: 0.48 um across the vertical layers and
# 0.42 um across the horizontal ones.
proc spread {edge layer start pitch names} {
  set die    [[ord::get_db_block] getDieArea]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set width  [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  if {$edge in {north south}} {
    set track 0.48
    set size  {0.2 0.72}
  } else {
    set track 0.42
    set size  {0.72 0.2}
  }
  foreach value [list $start $pitch] {
    if {abs($value / $track - round($value / $track)) > 1e-6} {
      utl::error FLW 963 "$value um on the $edge edge is off the $track um track grid"
    }
  }

  set step 0
  foreach name $names {
    if {$name in $::placed_pins} {
      utl::error FLW 966 "Pin $name is placed twice"
    }
    set position [expr {round(($start + $step * $pitch) * 100) / 100.0}]
    switch $edge {
      north { set location [list $position [expr {$height - 0.36}]] }
      south { set location [list $position 0.36] }
      east  { set location [list [expr {$width - 0.36}] $position] }
      west  { set location [list 0.36 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    lappend ::placed_pins $name
    incr step
  }
  utl::info FLW 964 [format "%d pins on the %s edge, %s, %.2f to %.2f um at %.2f um" \
    [llength $names] $edge $layer $start [expr {$start + ($step - 1) * $pitch}] $pitch]
}

set ::placed_pins {}

# ----------------------------------------------------------------------------
# Clocks, resets and scan
# ----------------------------------------------------------------------------

# Southwest corner, beside the chip's clock generator, clocks nearest the
# corner, 9.6 um (20 tracks) apart
spread south Metal4 40.32 9.60 [concat \
  [bits core_clk] [bits fabric_clk] [bits core_rst_n] [bits fabric_rst_n] \
  [bits scan_en] [bits test_mode] [bits scan_in 0 7] [bits scan_out 0 7]]

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

# Upper west edge, facing the intake at the queue's west end. The handshake
# sits at the north end, nearest the lookahead, which takes the intake's words.
spread west Metal3 1099.56 3.78 [concat [bits cmd_data 0 63] [bits cmd_valid] [bits cmd_ready]]

# ----------------------------------------------------------------------------
# Pixel bus
# ----------------------------------------------------------------------------

# East edge, facing the output and skid registers in the east strip. Each
# list's aligner delivers its byte lanes in order from the south, with list 1
# below list 0, so each list runs in bit order from the south. The tag and
# handshake sit between the lists, nearest the output's clock gates.
spread east Metal3 512.82 3.78 [concat \
  [bits pix_data 128 255] [bits pix_tag 0 19] [bits pix_valid] [bits pix_ready] [bits pix_data 0 127]]

# ----------------------------------------------------------------------------
# AXI read master
# ----------------------------------------------------------------------------

# North edge between the return SRAMs. Each half of the read data faces the
# write-data pins of its SRAM, which run west to east in bit order, so the
# wires through the capture register do not cross. The read and address
# channels' control lies between the halves, over the AXI master.
spread north Metal4 758.40 8.64 [concat \
  [bits m_axi_rdata 0 31] \
  [bits m_axi_rid 0 3] [bits m_axi_rresp 0 1] [bits m_axi_rlast] [bits m_axi_rvalid] [bits m_axi_rready] \
  [bits m_axi_arvalid] [bits m_axi_arready] [bits m_axi_arid 0 3] [bits m_axi_araddr 0 31] \
  [bits m_axi_arlen 0 7] [bits m_axi_arsize 0 2] [bits m_axi_arburst 0 1] [bits m_axi_arcache 0 3] \
  [bits m_axi_arprot 0 2] \
  [bits m_axi_rdata 32 63]]

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $::placed_pins} {
    utl::error FLW 965 "Port [$bterm getName] has no place in the pin order"
  }
}
