# Routing resources for the routed block

# Pin access crowds Metal2 and Metal3, so they keep more capacity in reserve for the detailed
# router, and the upper layers less. The channels are full of prefetch buffers, and their
# horizontal tracks beside the SRAM rows overflowed after the repairs at global route with 40% of
# Metal3 and 15% of Metal4 and Metal5 in reserve.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

# Clock trunks stay on Metal4 and Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# The repair at global route keeps the same hold margin as the repair after the tree.
set ::env(HOLD_SLACK_MARGIN) 0.1
