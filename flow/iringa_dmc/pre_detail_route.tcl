# Top hook before detailed routing

# The lanes stay closed to the global router as at global routing
# The antenna repair after detailed routing routes its nets again through the
# global router in this session, which has not read the global-route hook's
# settings.
source $::env(TOP_FLOW)/close_lanes.tcl
close_lanes {Metal2 Metal3} 10
close_lane_straps TopMetal1
set_global_routing_layer_adjustment TopMetal1 0.55
