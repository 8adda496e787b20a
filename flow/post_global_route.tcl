# ============================================================================
# post_global_route.tcl : global routes for the congestion map
# ============================================================================

write_global_route_segments $::env(RESULTS_DIR)/5_1_grt.segments
