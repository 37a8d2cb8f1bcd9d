# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPACITY RESERVE
# M6 carries no power strap, so it keeps less in reserve than the other layers. It is the
# only layer along the strip over the macro row and the busiest in the bands beside it.
# The last overflow sat on M2 and M4 in the south band under the page block, one track over
# on each edge with tracks still free, so the horizontal layers below M6 keep 15%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.10
