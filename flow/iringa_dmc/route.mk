# Top routing settings
# Routing stages read the clock tree's settings and these on top, so that a
# change here redoes routing only.

include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# Antennas at the lanes and the memories
# The lanes' abstract carries no antenna values, so the hook before global
# routing puts a diode beside every lane input and every gate that a lane
# output drives. The memories' own wire from a pin to its gates is left out
# of check_antennas, so each memory input gets a diode too; the ECO rounds
# add them again where their repairs took a pin away from its diode.
export ANTENNA_BLOCKS = dmc_lane
export ANTENNA_INPUT_BLOCKS = $(SRAM)
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
# The antenna repair at global route inserted 244 jumpers and 230 diodes in
# run T4, and its incremental reroute had not ended after 45 minutes. The
# repair is left to the rounds after detailed routing, three at most, each of
# which reroutes only the nets that it changed.
export SKIP_ANTENNA_REPAIR = 1

# Detailed routing in 20 rounds, then antenna repair
# From round 20 on, 18 to 32 violations stayed where top wires ran through
# gaps between the lanes' own shapes near their port edge (run T6), and an
# antenna repair after that reran all 64 rounds against the same shorts. The
# lanes' Metal2 and Metal3 are now closed to the global router beyond their
# port strip (pre_global_route.tcl), which takes away those wires' cause; the
# rounds stay capped, and up to three rounds of antenna repair follow, each
# rerouting only the nets that it changed.
export DETAILED_ROUTE_END_ITERATION = 20
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/pre_detail_route.tcl

# The lanes' layout after their ECO round joins the top's GDS beside the SRAMs'.
export ADDITIONAL_GDS := $(ADDITIONAL_GDS) $(PROJECT_DIR)/build/lane_eco/orfs/results/ihp-sg13g2/dmc_lane/eco/6_final.gds

# Design rule margins
# Routed wires came out longer than the placement estimates in the lane, so
# the repairs at global route keep a fifth of each limit in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Fill cells only: the kit's decap cells are left out of the fill, since
# placed after routing they break Metal1 rules.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Global routing
# The global route must end without overflow, so that detours are estimated
# before the detailed route.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
