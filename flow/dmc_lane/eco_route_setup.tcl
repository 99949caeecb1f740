# Lane routing settings for an ECO round

# Set layer capacity as at global routing
source $::env(FASTROUTE_TCL)
source $::env(LANE_FLOW)/pre_global_route.tcl
