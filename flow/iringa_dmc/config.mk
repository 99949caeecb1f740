# Top-level flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW := $(PROJECT_DIR)/flow/iringa_dmc
export COMMON_FLOW := $(PROJECT_DIR)/flow/common
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
export LANE_VIEWS ?= $(PROJECT_DIR)/build/lane_eco/views

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = iringa_dmc
export DESIGN_NICKNAME = iringa_dmc
# The lane's own files stay out; the lane enters as the black box of its
# Liberty view.
export VERILOG_FILES ?= $(shell $(PYTHON_EXE) -c "import glob, json; \
  files = lambda level: set(p for f in json.load(open('$(PROJECT_DIR)/designs/' + level + '.json'))['files'] \
    for p in glob.glob('$(PROJECT_DIR)/' + f)); \
  print(' '.join(sorted(files('iringa_dmc') - files('dmc_lane'))))")
export SDC_FILE = $(PROJECT_DIR)/constraints/iringa_dmc_func.sdc
export TIMING_SDC = $(SDC_FILE)

# Memories and hardened lanes
# The flow reads the lane from a routing copy of its LEF, written by
# flow/common/routing_view.py into ROUTING_VIEWS without the lane's Metal5
# obstructions, and the floorplan hook flow/common/macro_obstructions.tcl
# puts those shapes back as the top's own routing obstructions. OpenROAD's
# global router takes a macro's obstruction as closing the layer above it as
# well, which left TopMetal1 over the lanes, corridors included, almost
# without tracks (run T4, and make routing-probe). The SRAMs keep their own
# LEF: over them the router then counted Metal4 tracks between the supply
# pins that the detailed router could not use (run T5).
ROUTING_VIEWS ?= $(PROJECT_DIR)/build/top/routing_views
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(ROUTING_VIEWS)/dmc_lane.lef
export MACRO_OBSTRUCTIONS = dmc_lane Metal5 $(LANE_VIEWS)/dmc_lane.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(LANE_VIEWS)/dmc_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(LANE_VIEWS)/dmc_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(LANE_VIEWS)/dmc_lane_typ.lib

# Corners
# Synthesis maps against the slow corner, where setup is judged.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# ADDITIONAL_LIBS makes the reader take the macros as black boxes.
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_SCRIPT = $(COMMON_FLOW)/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
# The outline starts the top's own region (the core less the four lane
# outlines of 1708.32 x 895.86 um) at 52%, with the top's logic as first
# placed, 770,117 um2 in run T2, and 903,901 um2 of SRAMs: an own region of
# 3.22 mm2. Core width 2 x 1708.32 + 119.04 = 3535.68 um from x = 15.36,
# which leaves a column of 248 sites between the lanes for the memory return,
# the collector's gather registers and the clock trunk. Core height 699 rows
# of 3.78 um = 2642.22 um from y = 15.12, which leaves the spine 850.50 um
# (225 rows). Die 3566.40 x 2672.46 um (4:3 within 0.1%, 9.531 mm2), own
# region 9,342,044 - 4 x 1,530,416 = 3,220,382 um2, 52.0% at the T2 figures.
export DIE_AREA = 0 0 3566.40 2672.46
export CORE_AREA = 15.36 15.12 3551.04 2657.34
export MAKE_TRACKS = $(COMMON_FLOW)/make_tracks.tcl
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/layer_parasitics.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins.tcl
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/trim_grid.tcl

# Placement
# After global placement the top's own flops are stitched by location into
# chains 8 to 10 for core_clk and 11 for hclk; chains 0 to 7 pass through the
# lanes and are wired in the netlist.
export SCAN_CHAINS = core_clk:8,9,10 hclk:11
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/post_detail_place.tcl
# The global-placement hook shares tie cells, one per 32 tied pins at most
# within a 100 um box, as in the lane. The stage has lost the platform's tie
# settings by then, so they travel under a name of their own.
export TIE_SHARE_CELLS = $(TIEHI_CELL_AND_PORT) $(TIELO_CELL_AND_PORT)
export TIE_SHARE_FANOUT = 32
export TIE_SHARE_SPAN = 100
export SKIP_REPORT_METRICS = 1

# Repair
# With each corner's wire RC, the flow's global-route estimate of the worst
# 100 paths stood within +0.025 ns of sign-off's extraction on average and
# +0.166 ns at worst at the slow corner (lane, run L8), so setup is repaired
# with that worst difference in hand.
export SETUP_SLACK_MARGIN = 0.17
export HOLD_SLACK_MARGIN = 0.05

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
