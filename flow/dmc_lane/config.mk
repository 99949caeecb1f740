# Lane partition flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LANE_FLOW := $(PROJECT_DIR)/flow/dmc_lane
export COMMON_FLOW := $(PROJECT_DIR)/flow/common
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = dmc_lane
export DESIGN_NICKNAME = dmc_lane
export VERILOG_FILES ?= $(shell $(PYTHON_EXE) -c "import glob, json; \
  files = json.load(open('$(PROJECT_DIR)/designs/dmc_lane.json'))['files']; \
  print(' '.join(sorted(set(p for f in files for p in glob.glob('$(PROJECT_DIR)/' + f)))))")
export SDC_FILE = $(PROJECT_DIR)/constraints/dmc_lane_func.sdc
export TIMING_SDC = $(SDC_FILE)

# Memories
export ADDITIONAL_LEFS = $(foreach m,$(LANE_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(LANE_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(LANE_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(LANE_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(LANE_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
# Synthesis maps against the slow corner, where the lane's paths are judged.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The stock ABC script gives slow logic on this kit; the area script maps for
# delay. Its buffers go at the floorplan, and placement buffers again.
# flow/common/synth.tcl infers the clock gates and maps the slices' products
# to Booth multipliers.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_SCRIPT = $(COMMON_FLOW)/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
# Synthesis gives 28,408 cells of 453,100 um2 without ABC's 1,705 buffers,
# and 350,700 um2 of memories. At 54% of the core that asks for 1.49 mm2;
# the planned 1,525 x 795 um outline, scaled at its aspect ratio, becomes
# the 1,708.32 x 895.86 um die that the locked outline goal holds. The core
# takes 3539 sites by 235 rows, 1698.72 x 888.30 um, within margins of 4.8
# and 3.78 um that keep it on the site grid: a diode on every input and
# every memory input (1,162 in all, pre_global_route.tcl) takes about
# 6,300 um2, and the final cells must stay within 68% of the core.
export DIE_AREA = 0 0 1708.32 895.86
export CORE_AREA = 4.8 3.78 1703.52 892.08
export MAKE_TRACKS = $(COMMON_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/post_floorplan.tcl
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export TAPCELL_TCL = $(LANE_FLOW)/rows.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
# The top's read-request and writeback pins cross the corridors of u_lane0 and
# u_lane1, 67 in each, and its south pins those of u_lane2 and u_lane3. At
# 460 um a corridor holds 100 TopMetal1 crossings, so the busiest is at most
# 67% full (plan, Corridor demand).
export CORRIDOR_WIDTH = 460

# Placement
# After placement without pins, the memory read capture flip-flops are held
# fixed at their pins through global placement, so that the placer and its
# buffering see them where they end. Scan chains are stitched by location, and
# pins.tcl places every port before the stock pin placer runs, which then
# has nothing left to place. The global-placement hook checks the floorplan
# and constraints against targets.json and stops the flow on a miss.
export SCAN_CHAINS = 2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW)/post_global_place_skip_io.tcl
export PRE_IO_PLACEMENT_TCL = $(LANE_FLOW)/pins.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/post_global_place.tcl
# The global-placement hook also shares tie cells: one per 32 tied pins at
# most, within a 100 um box, instead of one per pin. The stage has lost the
# platform's tie settings by then, so they travel under a name of their own.
export TIE_SHARE_CELLS = $(TIEHI_CELL_AND_PORT) $(TIELO_CELL_AND_PORT)
export TIE_SHARE_FANOUT = 32
export TIE_SHARE_SPAN = 100
export FLOORPLAN_TARGETS = $(LANE_FLOW)/targets.json
export FLOORPLAN_CHECK = $(PROJECT_DIR)/scripts/check_floorplan.py
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/post_detail_place.tcl

# Stock stage reports
# clk_en gates the clock ahead of the port budgets' reference pin, and the
# stock report_checks -from then never ends after the tree.
# flow/common/report_placement.tcl reports the placed lane instead.
export SKIP_REPORT_METRICS = 1

# Clock tree and repair
# The kit's fanout limit of 8 binds the tree's leaves too. Port budgets count
# from the built tree, so the stock repair after the tree is replaced by
# flow/common/post_cts.tcl, which reads the SDC again first. The lane's hooks
# keep the memories off a macro tree of their own and the root clock gate
# first after core_clk. Hold is repaired at both corners, with margins that
# cover the difference between the flow's parasitics and sign-off's. The hold
# margin of 0.12 ns also covers the lane's use in the top: at 0.06 ns the lane
# signed off with 1.7 ps (run L7) and flat timing of the top found -0.047 ns
# inside the lanes (run T8), 0.049 ns lost to the top's clock edge at the
# lane's pin, so 0.12 ns leaves that loss twice over after the flow-to-sign-off
# difference.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(LANE_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.12

# Design rule margins
# Placement estimates fell short of the extracted routes: two placement
# buffers drove memory inputs at 0.75 ns against the memories' 0.595 ns, and
# memory capture flip-flops drove 395 fF against 300. Every repair keeps a
# quarter of each limit in hand.
export SLEW_MARGIN = 25
export CAP_MARGIN = 25

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
