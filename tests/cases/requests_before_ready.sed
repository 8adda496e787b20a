# ============================================================================
# requests_before_ready.sed : request ports open before the fabric is ready
# ============================================================================

/if (!core_rst_sync_n) begin/{
n
s/^\( *\)replay_q <= 1'b1;$/\1replay_q <= 1'b0;/
}
s/^\( *\)assign request_open      = fabric_ready_core & ~replay_q & ~fifo_full;$/\1assign request_open      = ~replay_q \& ~fifo_full;/
