# Lane routing settings for an ECO round

# Set layer capacity as at global routing
# The lane's hook before global routing also places the diodes of the inputs
# and the memory inputs (block_antennas.tcl). In a round it runs as the
# round's own diode step: it adds a diode only where a guarded pin has none
# on its net within BLOCK_ANTENNA_REACH um, so the diodes that the base flow
# fixed on the pins' tracks stay the only ones.
source $::env(FASTROUTE_TCL)
set ::block_antenna_eco 1
source $::env(LANE_FLOW)/pre_global_route.tcl
