# ============================================================================
# clock_skewed.sdc : the clock of clock_skewed.def
# ============================================================================

create_clock -name core_clk -period 8.695 [get_ports core_clk]
