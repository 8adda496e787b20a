# ============================================================================
# synth.tcl : gatesyn synthesis of window_fetch, slow corner
# ============================================================================

set out     $::env(SYNTH_OUT)
set top     window_fetch
set threads 8

file mkdir $out
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Scan flip-flops come in by swap after the floorplan, and delay cells are for
# hold repair only.
set barred {
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
}

# The macros' views come last, so the cell library sets the units.
read_liberty -dont_use $barred $::env(KIT_CELL_SLOW_LIB) {*}$::env(KIT_MACRO_SLOW_LIBS)
read_lef -tech $::env(KIT_TECH_LEF)
read_lef -library $::env(KIT_CELL_LEF) {*}$::env(KIT_MACRO_LEFS)

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names and stay even where constant or equal from reset,
# so that the layout can be checked register by register against the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Logic is optimized across module borders, and each cell is then put back
# into its module, so the flat netlist names every cell after its unit.
set_keep_hierarchy -all -across

read_rtl -top $top -parameter REF_SLOTS=$::env(REF_SLOTS) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

report_results                > $out/results.rpt
report_checks -path_count 20  > $out/paths.rpt
report_cell_usage             > $out/cells.rpt
write_netlist -flat -paths $out/$top.v
write_json $out/$top.json
