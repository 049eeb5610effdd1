# clock nets stay on Metal4 and Metal5, the layers of the trunk rule
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Metal4 and Metal5 carry the clock trees too, so they keep a smaller reserve
# than the placement's estimate assumed.
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
