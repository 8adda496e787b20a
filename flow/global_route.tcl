# ============================================================================
# global_route.tcl : global routing layers and capacity
# ============================================================================

# Signals may use Metal1 too, for the wires across the luma channel mouths.
set_routing_layers -signal Metal1-Metal5

# The spine carries every wire between the luma channels and the centre band
# upright on Metal2 and Metal4, and the channel mouths carry them across on
# Metal1, Metal3 and Metal5. With 0.65 on Metal2 and 0.5 on Metal3, which
# speed up detailed routing, both overflowed by 3,000 tracks or more.
set_global_routing_layer_adjustment Metal1 0.30
set_global_routing_layer_adjustment Metal2 0.20
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.00
set_global_routing_layer_adjustment Metal5 0.05
