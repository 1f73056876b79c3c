# Routing resources for the routed block

# Pin access crowds Metal2 and Metal3, so they keep more capacity in reserve for the detailed
# router, and the upper layers less. Metal3 keeps 30%: at 40% the words from the prefetch
# buffers to the merger overflowed the channels eastward after the repair at global route.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Clock trunks stay on Metal4 and Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# The repair at global route keeps the same hold margin as the repair after the tree.
set ::env(HOLD_SLACK_MARGIN) 0.1
