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

# Diodes at the lanes' pins
source $::env(COMMON_FLOW)/block_antennas.tcl
