# Lane routing settings
# The routing stages read the lane's settings and these on top, so that a
# change here redoes routing only.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Fill cells only: the kit's decap cells are left out of the fill, since
# placed after routing they break Metal1 rules. The stock global route
# repairs design rules, timing and antennas; the detailed router repairs
# antennas again.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/pre_global_route.tcl

# Antennas at the memories and the lane's inputs
# The memories' own wire from a pin to its gates is left out of
# check_antennas, and the top's wire at each lane input joins the lane's
# gates in the top's GDS. The hook before global routing puts a diode of its
# own on each memory input's and each input port's track, where the router
# joins it to the pin on the pin's layer (block_antennas.tcl); the ECO
# rounds add them again where their repairs took a pin away from its diode.
export ANTENNA_INPUT_BLOCKS = $(LANE_MACROS)
export ANTENNA_PORTS = 1
