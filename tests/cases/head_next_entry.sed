# ============================================================================
# head_next_entry.sed : returning burst takes the entry after the head
# ============================================================================

s/<= queue_entry_q\[queue_head_q\];/<= queue_entry_q[queue_head_q + 1'b1];/
