# ============================================================================
# pins.tcl : pin edges by interface
# ============================================================================

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

# Commands, west edge, beside the intake under the queue
set_io_pin_constraint -pin_names [port_names cmd_*] -region left:780-1110

# Pixel bus, east edge, beside the output merge
set_io_pin_constraint -pin_names [port_names pix_*] -region right:60-1320

# AXI, north edge, between the two return SRAMs
set_io_pin_constraint -pin_names [port_names m_axi_*] -region top:780-1520

# Clocks, resets and scan at the southwest corner on Metal4, clocks nearest
# the corner, 9.6 um (20 tracks) apart
set corner_pins {
  core_clk fabric_clk core_rst_n fabric_rst_n scan_en test_mode
  scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]  scan_in[5]  scan_in[6]  scan_in[7]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}
set x 40.32
foreach name $corner_pins {
  place_pin -pin_name $name -layer Metal4 -location [list $x 0.36] -pin_size {0.2 0.72}
  set x [expr {$x + 9.6}]
}
