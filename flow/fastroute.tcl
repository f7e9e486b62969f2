# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve capacity by layer
# Leave Metal1 and Metal2 mostly to the cell pins and the macro pins, which
# crowd them, and route long wires higher.
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
