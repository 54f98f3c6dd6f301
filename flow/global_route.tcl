# ============================================================================
# global_route.tcl                   Layer capacity for global routing
# ============================================================================

# Metal2 is kept clear for pin access, which shortens detailed routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2        0.65
set_global_routing_layer_adjustment Metal3        0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
