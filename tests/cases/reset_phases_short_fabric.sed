# ============================================================================
# reset_phases_short_fabric.sed : fabric resets one core_clk period short
# ============================================================================

s/#(reset_start + 4\.0 \* CORE_PERIOD_NS + /#(reset_start + 3.0 * CORE_PERIOD_NS + /
