# ============================================================================
# reset_phases_short_core.sed : core resets one fabric_clk period short
# ============================================================================

s/#(reset_start + 4\.0 \* FABRIC_PERIOD_NS + /#(reset_start + 3.0 * FABRIC_PERIOD_NS + /
