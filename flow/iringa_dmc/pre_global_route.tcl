# Top hook before global routing

# Free more of the lower layers
# The first global route of the top did not converge: about 500 gcells
# overflowed, most of them on horizontal layers along the spine's edges,
# where the lanes' pin rows meet the spine's logic. The top's cells are less
# dense than a lane's, so it keeps less of each layer in hand than the
# common setting.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
set_global_routing_layer_adjustment TopMetal1 0.10

# Leave the overflow to the detailed router
# Every global_route call sets the router's congestion setting from its own
# flags, and the flow's incremental routes do not take GLOBAL_ROUTE_ARGS, so
# every call gets -allow_congestion.
if {[info commands ::project_global_route] eq ""} {
  rename ::global_route ::project_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} { lappend args -allow_congestion }
    ::project_global_route {*}$args
  }
}

# Diodes at the lanes' pins
source $::env(COMMON_FLOW)/block_antennas.tcl
