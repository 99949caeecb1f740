# Top hook before global routing

# Free more of the lower layers
# The first global route of the top did not converge: about 500 gcells
# overflowed, most of them on horizontal layers along the spine's edges,
# where the lanes' pin rows meet the spine's logic. The top's cells are less
# dense than a lane's, so it keeps less of each layer in hand than the
# common setting. Metal3 keeps a quarter in hand: at 0.30, the global
# route after the hold repair of run R7 (476 hold buffers) ended with five
# gcells over by one track each, all horizontal, in the middle of the spine
# between the south lanes and the residual buffer's memories (y 921 to
# 1001 um). At 0.25 the same database routed with no overflow (run R8).
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

# Count every other TopMetal1 track
# TopMetal1 wires are 1.64 um wide with 1.64 um space on a 2.28 um track
# pitch, so only every other track holds a wire. At the stock adjustment the
# global router counted both and sent more wires over the lanes than the
# detailed router could lay, which then stepped sideways across the lanes'
# supply pins (run T8).
set_global_routing_layer_adjustment TopMetal1 0.55

source $::env(TOP_FLOW)/legalize_reach.tcl

# Buffers at the lanes' long outputs and at bare input ports
# Placed in front of the pins before the diodes, so that each new buffer gets
# the diode that a gate driven by a lane gets; the detailed placement at the
# end of this hook legalizes them with the diodes.
source $::env(TOP_FLOW)/port_buffers.tcl
buffer_lane_outputs dmc_lane sg13g2_buf_8 150
buffer_bare_inputs sg13g2_buf_2

# The lanes' Metal2 and Metal3 closed to the global router
# Beyond a 10 um strip along each lane's port edge, where its pins stand; see
# close_lanes.tcl. TopMetal1 is closed over each of the lanes' supply straps
# with a wire's space on both sides. The clock pins' nets lose the tree's
# wider rule, which has no room between the plain-pitch pins at the south
# column's mouth (four spacing violations in run T6).
source $::env(TOP_FLOW)/close_lanes.tcl
close_lanes {Metal2 Metal3} 10
close_lane_straps TopMetal1
plain_clock_pins

# Diodes at the lanes' pins and the memories' inputs
source $::env(COMMON_FLOW)/block_antennas.tcl

# Supplies and legal places
global_connect
detailed_placement
