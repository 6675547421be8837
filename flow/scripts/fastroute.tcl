# ============================================================================
# fastroute.tcl  Routing layers and the placer's capacity estimate
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A flat, moderate reduction here, because the placer inflates cells from
# these figures. Global routing sets its own per layer.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.30
