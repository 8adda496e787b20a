# ============================================================================
# unconstrained_outputs.sdc : clocks without port delays
# ============================================================================

create_clock -name core_clk   -period 8.695 [get_ports core_clk]
create_clock -name fabric_clk -period 7.518 [get_ports fabric_clk]
