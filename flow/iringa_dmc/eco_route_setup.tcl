# Top routing settings for an ECO round

# Set layer capacity as at global routing
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
set_global_routing_layer_adjustment TopMetal1 0.55
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Close the lanes as at global routing
source $::env(TOP_FLOW)/close_lanes.tcl
close_lanes {Metal2 Metal3} 10
close_lane_straps TopMetal1

# Reach the rows from over the lanes
source $::env(TOP_FLOW)/legalize_reach.tcl
