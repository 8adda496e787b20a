# ============================================================================
# eco_phase_flush.sed : ECO phase counter cleared at a configuration packet
# ============================================================================

s/^      if (loader_lags) begin/      if (loader_lags \& ~window_flush) begin/
