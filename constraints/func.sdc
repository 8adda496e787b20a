# ============================================================================
# func.sdc : functional mode, both clocks at speed
# ============================================================================

source /opt/signoff/sdc.tcl

set here [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk   -period 8.695 [get_ports core_clk]
create_clock -name fabric_clk -period 7.518 [get_ports fabric_clk]

set_clock_uncertainty -setup 0.260 [get_clocks core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk fabric_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

if {![info exists ::test_inputs_free] || !$::test_inputs_free} {
  # Functional mode holds scan shift and test mode off.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# Commands, west edge
set command_inputs  [get_ports {cmd_valid cmd_data[*]}]
set command_outputs [get_ports cmd_ready]
set_input_delay  {*}$core_outside -max 3.50 $command_inputs
set_input_delay  {*}$core_outside -min 0.00 $command_inputs
set_output_delay {*}$core_outside -max 3.50 $command_outputs
set_output_delay {*}$core_outside -min 0.00 $command_outputs

# Pixel bus, east edge
set pixel_inputs  [get_ports pix_ready]
set pixel_outputs [get_ports {pix_valid pix_data[*] pix_tag[*]}]
set_input_delay  {*}$core_outside -max 3.90 $pixel_inputs
set_input_delay  {*}$core_outside -min 0.00 $pixel_inputs
set_output_delay {*}$core_outside -max 3.90 $pixel_outputs
set_output_delay {*}$core_outside -min 0.00 $pixel_outputs

# Scan chains 0 to 5
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$core_outside -max 3.90 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.00 $core_scan_inputs
set_output_delay {*}$core_outside -max 3.90 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.00 $core_scan_outputs

# ----------------------------------------------------------------------------
# fabric_clk interfaces
# ----------------------------------------------------------------------------

set fabric_outside [at_mean_arrival fabric_clk]

# AXI read master, north edge
set axi_inputs  [get_ports {m_axi_arready m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arcache[*] m_axi_arprot[*] m_axi_arvalid m_axi_rready}]
set_input_delay  {*}$fabric_outside -max 3.75 $axi_inputs
set_input_delay  {*}$fabric_outside -min 0.00 $axi_inputs
set_output_delay {*}$fabric_outside -max 3.75 $axi_outputs
set_output_delay {*}$fabric_outside -min 0.00 $axi_outputs

# Scan chains 6 and 7
set fabric_scan_inputs  [get_ports {scan_in[6] scan_in[7]}]
set fabric_scan_outputs [get_ports {scan_out[6] scan_out[7]}]
set_input_delay  {*}$fabric_outside -max 3.90 $fabric_scan_inputs
set_input_delay  {*}$fabric_outside -min 0.00 $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max 3.90 $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0.00 $fabric_scan_outputs

# ----------------------------------------------------------------------------
# Test inputs, both domains
# ----------------------------------------------------------------------------

set test_inputs [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_outside   -max 3.90 $test_inputs
set_input_delay  {*}$core_outside   -min 0.00 $test_inputs
set_input_delay  {*}$fabric_outside -max 3.90 -add_delay $test_inputs
set_input_delay  {*}$fabric_outside -min 0.00 -add_delay $test_inputs

# ----------------------------------------------------------------------------
# Resets and clock crossings
# ----------------------------------------------------------------------------

source [file join $here crossings.sdc]
