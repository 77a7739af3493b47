# CLOCK LAYERS
# Clock nets are kept on M5 to M7, the signal layers of lowest resistance. Left to the router, the
# trunk and upper branches went to M4 and M5, and insertion at SS was 60 ps over its target.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
