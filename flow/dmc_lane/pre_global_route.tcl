# Lane hook before global routing

# Free more of Metal3 and Metal5
# The first global route overflowed by 84 (47 on Metal3, 26 on Metal5), all
# at the east mouth of the channel between the banks, where the banks' write
# and capture nets turn east together. A tenth more of each layer, with the
# channel four rows wider, leaves the lane's other regions below half their
# capacity.
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal5 0.10

# Diodes at the memories' inputs and the lane's input ports
source $::env(COMMON_FLOW)/block_antennas.tcl

# Supplies and legal places
global_connect
detailed_placement
