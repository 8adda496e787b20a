# ============================================================================
# pdn.tcl : supply grid on Metal5 and TopMetal1
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal2 stays free for the chip, which feeds the block through the
# TopMetal1 straps; these are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -pitch 7.56 -offset 0    -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs' supplies run upright on Metal4 (VDD!, VDDARRAY!, VSS!), so level
# Metal5 straps cross them and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains CORE

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -starts_with POWER

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
