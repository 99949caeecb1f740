# Global routing layers

# Layer capacity
# Crowding Metal2 slows the detailed router most on this kit. Keeping 65% of
# Metal2, 50% of Metal3 and 15% above free took under half the time of a flat
# 20% at this size.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
