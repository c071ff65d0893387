# ------------------------------------------------------------------------------
# fastroute.tcl  Global routing layers and capacity
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal1 keeps most of its room for the cells' own wiring. Crowding Metal2
# and Metal3 slows detailed routing, so they are held back more than the
# upper layers.
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
