# ============================================================================
# reset_phases_short_core.sed : core resets one fabric_clk period short
# ============================================================================

s/#(reset_start + shortest_reset_ns(core_period_ns, fabric_period_ns) + /#(reset_start + shortest_reset_ns(core_period_ns, fabric_period_ns) - fabric_period_ns + /
