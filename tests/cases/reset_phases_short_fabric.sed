# ============================================================================
# reset_phases_short_fabric.sed : fabric resets one core_clk period short
# ============================================================================

s/#(reset_start + shortest_reset_ns(fabric_period_ns, core_period_ns) + /#(reset_start + shortest_reset_ns(fabric_period_ns, core_period_ns) - core_period_ns + /
