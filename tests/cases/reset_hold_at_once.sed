# ============================================================================
# reset_hold_at_once.sed : crossing pointers cleared at the reset's assertion
# ============================================================================

s/^\(  assign hold_rst_n = test_mode ? rst_n : \)(rst_n | seen_q\[STAGES-1\]) & peer_running;/\1rst_n \& peer_running;/
