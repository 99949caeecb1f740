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

# Buffers at the lanes' long outputs and at bare input ports
# Placed in front of the pins before the diodes, so that each new buffer gets
# the diode that a gate driven by a lane gets; block_antennas.tcl legalizes
# them with the diodes.
source $::env(TOP_FLOW)/port_buffers.tcl
buffer_lane_outputs dmc_lane sg13g2_buf_8 150
buffer_bare_inputs sg13g2_buf_2

# The lanes' Metal2 and Metal3 closed to the global router
# Beyond a 10 um strip along each lane's port edge, where its pins stand; see
# close_lanes.tcl. The clock pins' nets lose the tree's wider rule, which has
# no room between the plain-pitch pins at the south channel's mouth (four
# spacing violations in run T6).
source $::env(TOP_FLOW)/close_lanes.tcl
close_lanes {Metal2 Metal3} 10
plain_clock_pins

# Diodes at the lanes' pins
source $::env(COMMON_FLOW)/block_antennas.tcl
