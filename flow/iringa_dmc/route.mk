# Top routing settings
# Routing stages read the clock tree's settings and these on top, so that a
# change here redoes routing only.

include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# Antennas at the lanes
# The lanes' abstract carries no antenna values, so the hook before global
# routing puts a diode beside every lane input and every gate that a lane
# output drives.
export ANTENNA_BLOCKS = dmc_lane
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl

# Design rule margins
# Routed wires came out longer than the placement estimates in the lane, so
# the repairs at global route keep a fifth of each limit in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Fill cells only: the kit's decap cells are left out of the fill, since
# placed after routing they break Metal1 rules.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Global routing with overflow left for the detailed router
# With the lanes' final views the spine still overflowed by about 150 gcells
# after three rounds of rerouting: horizontal layers west of the memories at
# the south lanes' pin row, and upward into the north channel's mouth. The
# floorplan has no room for more tracks there, so the detailed router is
# left to resolve it, and the overflow is reported with the run.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion

# No repair at global route
# With that overflow the incremental reroute after the first repair ran for
# over 30 minutes without end. Timing was within 0.08 ns after the clock
# tree, so the top goes to detailed routing unrepaired and is mended by ECO
# on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
