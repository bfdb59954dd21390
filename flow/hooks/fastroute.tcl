# GLOBAL ROUTING CAPACITY
# Metal2 is kept light because the banks' pins and the cells' pins crowd it, which also shortens
# detailed routing; the upper layers are nearly free.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
