# Lane partition targets

LANE_BUILD := build/lane
LANE_WORK := $(LANE_BUILD)/orfs
LANE_RESULTS := $(LANE_WORK)/results/ihp-sg13g2/dmc_lane/base
LANE_STAMPS := $(LANE_BUILD)/stamps
LANE_REPORTS := $(LANE_BUILD)/reports
LANE_VIEWS := $(LANE_BUILD)/views
LANE_CONFIG := flow/dmc_lane/config.mk
LANE_TARGETS := flow/dmc_lane/targets.json
LANE_ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(LANE_CONFIG) WORK_HOME=$(CURDIR)/$(LANE_WORK) NUM_CORES=8
LANE_ROUTE_ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/dmc_lane/route.mk WORK_HOME=$(CURDIR)/$(LANE_WORK) NUM_CORES=8

# Stage inputs
# designs/dmc_lane.json counts through the RTL files that it lists, so a
# change to its bench alone redoes no stage.
LANE_RTL = $(shell python3 -c "import glob, json; \
  files = json.load(open('designs/dmc_lane.json'))['files']; \
  print(' '.join(sorted(set(p for f in files for p in glob.glob(f)))))")
LANE_SDC := constraints/dmc_lane_func.sdc constraints/dmc_lane_shift.sdc constraints/dmc_lane_common.tcl
LANE_SYNTH_INPUTS = $(LANE_CONFIG) $(LANE_RTL) $(LANE_SDC) flow/common/synth.tcl
LANE_FLOORPLAN_INPUTS := $(LANE_CONFIG) flow/dmc_lane/post_floorplan.tcl flow/dmc_lane/macros.tcl \
  flow/dmc_lane/rows.tcl flow/dmc_lane/pdn.tcl flow/common/scan_replace.tcl \
  flow/common/clock_gate_test_enable.tcl flow/common/make_tracks.tcl flow/common/fastroute.tcl
LANE_GPL_INPUTS := $(LANE_CONFIG) $(LANE_TARGETS) flow/dmc_lane/post_global_place_skip_io.tcl \
  flow/dmc_lane/pins.tcl flow/dmc_lane/post_global_place.tcl flow/common/scan_stitch.tcl \
  flow/common/capture_place.tcl flow/common/tie_share.tcl flow/common/placement_check.tcl \
  flow/common/floorplan_facts.tcl scripts/check_floorplan.py
LANE_PLACE_INPUTS := $(LANE_CONFIG) flow/dmc_lane/post_detail_place.tcl flow/common/report_placement.tcl
LANE_CTS_INPUTS := $(LANE_CONFIG) $(LANE_SDC) flow/dmc_lane/pre_cts.tcl flow/dmc_lane/post_cts.tcl \
  flow/common/post_cts.tcl flow/common/report_clock_tree.tcl
LANE_ROUTE_INPUTS := $(LANE_CONFIG) flow/dmc_lane/route.mk flow/dmc_lane/pre_global_route.tcl flow/common/fastroute.tcl \
  flow/common/block_antennas.tcl
LANE_FINAL_INPUTS := $(LANE_CONFIG) flow/dmc_lane/route.mk
LANE_ABSTRACT_INPUTS := $(LANE_CONFIG) $(LANE_SDC) flow/common/write_views.tcl flow/common/write_views_cts.tcl flow/common/view_derates.tcl \
  signoff/dmc_lane.toml

# Content stamps
# A stamp's date moves only when the hash of its stage's inputs changes, so a
# stage is redone for a changed file and not for a fresh checkout's dates.
.PHONY: lane-stamp-force
$(LANE_STAMPS)/%.sha: lane-stamp-force
	@mkdir -p $(LANE_STAMPS)
	@sha256sum $(LANE_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "lane: $* inputs changed"; fi

# Synthesis
$(LANE_STAMPS)/synth.done: $(LANE_STAMPS)/synth.sha
	@echo "lane: synthesis"
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# Floorplan, memories, rows and power grid
$(LANE_STAMPS)/floorplan.done: $(LANE_STAMPS)/floorplan.sha $(LANE_STAMPS)/synth.done
	@echo "lane: floorplan"
	$(LANE_ORFS) do-floorplan
	touch $@

# Global placement, scan stitching, pins and the placement check
$(LANE_STAMPS)/gpl.done: $(LANE_STAMPS)/gpl.sha $(LANE_STAMPS)/floorplan.done
	@echo "lane: global placement"
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Repair, detailed placement and the placement report
$(LANE_STAMPS)/place.done: $(LANE_STAMPS)/place.sha $(LANE_STAMPS)/gpl.done
	@echo "lane: detailed placement"
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@mkdir -p $(LANE_REPORTS)
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placement.tcl RUN_LOG_NAME_STEM=3_report \
	  REPORT_STEM=3_place REPORT_IMAGE=$(CURDIR)/$(LANE_REPORTS)/placed.png
	$(LANE_ORFS) elapsed
	touch $@

# Clock tree, timing repair and the clock tree report
$(LANE_STAMPS)/cts.done: $(LANE_STAMPS)/cts.sha $(LANE_STAMPS)/place.done
	@echo "lane: clock tree"
	$(LANE_ORFS) do-cts
	@mkdir -p $(LANE_REPORTS)
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_clock_tree.tcl RUN_LOG_NAME_STEM=4_report \
	  REPORT_STEM=4_cts REPORT_CLOCK=core_clk REPORT_ROOT_GATE=root_gate/gate_cell REPORT_MACRO_CLOCK_PIN=A_CLK
	$(LANE_ORFS) elapsed
	touch $@

# Views of the routed lane, one corner a session
# Each corner's timing view reads that corner's parasitics as sign-off
# extracts them from the final layout.
LANE_EXTRACT := $(LANE_BUILD)/extract
$(LANE_STAMPS)/abstract.done: $(LANE_STAMPS)/abstract.sha $(LANE_STAMPS)/final.done
	@echo "lane: views"
	$(SIGNOFF) run signoff/dmc_lane.toml -D results=$(LANE_RESULTS) --only parasitics --out $(LANE_EXTRACT)
	for corner in slow typ fast; do \
	  spef=$$(ls $(LANE_EXTRACT)/parasitics/$${corner}_*.spef 2>/dev/null); \
	  test -f "$$spef" || { echo "lane: no $$corner parasitics"; exit 1; }; \
	  $(LANE_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views_cts.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEW_CORNERS="slow typ fast" VIEWS_STEM=6_final VIEWS_DIR=$(CURDIR)/$(LANE_VIEWS) \
	    VIEWS_OPEN_LAYER=TopMetal1 \
	    VIEWS_SPEF=$(CURDIR)/$$spef || exit 1; \
	done
	touch $@

# Early views after the clock tree
# The top's synthesis and its early sign-off need only the lane's pins and a
# rough timing view, so the landing test builds these from the lane after
# its clock tree, with placement parasitics, instead of routing the lane.
LANE_EARLY_VIEWS := $(LANE_BUILD)/views_early
$(LANE_STAMPS)/early_views.done: $(LANE_STAMPS)/abstract.sha $(LANE_STAMPS)/cts.done
	@echo "lane: early views"
	for corner in slow typ fast; do \
	  $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views_cts.tcl RUN_LOG_NAME_STEM=early_views_$$corner \
	    CORNERS=$$corner VIEW_CORNERS="slow typ fast" VIEWS_STEM=4_cts VIEWS_DIR=$(CURDIR)/$(LANE_EARLY_VIEWS) \
	    VIEWS_OPEN_LAYER=TopMetal1 || exit 1; \
	done
	touch $@

# Global route with repair, detailed route and fill cells
$(LANE_STAMPS)/route.done: $(LANE_STAMPS)/route.sha $(LANE_STAMPS)/cts.done
	@echo "lane: routing"
	$(LANE_ROUTE_ORFS) do-5_1_grt
	$(LANE_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(LANE_ROUTE_ORFS) elapsed
	touch $@

# Final database, extraction, GDS
$(LANE_STAMPS)/final.done: $(LANE_STAMPS)/final.sha $(LANE_STAMPS)/route.done
	@echo "lane: final database and GDS"
	$(LANE_ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(LANE_ROUTE_ORFS) do-gds
	$(LANE_ROUTE_ORFS) elapsed
	touch $@

# Floorplan and scan check on the placed lane
# Each bad input under tests/floorplan must fail the same check.
LANE_FACTS := $(LANE_REPORTS)/placed_facts.json
LANE_MOVED_FACTS := $(LANE_REPORTS)/moved_macro_facts.json

.PHONY: lane-check
lane-check: $(LANE_STAMPS)/place.done
	@mkdir -p $(LANE_REPORTS)
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/floorplan_facts.tcl RUN_LOG_NAME_STEM=3_facts \
	  FACTS_ODB=$(CURDIR)/$(LANE_RESULTS)/3_place.odb FACTS_SDC=$(CURDIR)/constraints/dmc_lane_func.sdc \
	  FACTS_JSON=$(CURDIR)/$(LANE_FACTS)
	python3 scripts/check_floorplan.py --targets $(LANE_TARGETS) --facts $(LANE_FACTS)
	@echo "lane: the check must fail on tests/floorplan/wrong_pin_side.json"
	status=0; python3 scripts/check_floorplan.py --targets tests/floorplan/wrong_pin_side.json \
	  --facts $(LANE_FACTS) > $(LANE_REPORTS)/wrong_pin_side.txt || status=$$?; \
	  cat $(LANE_REPORTS)/wrong_pin_side.txt; test $$status -eq 1
	grep -q "^FAIL pin sides: tbl_.* is on the south side, expected north" $(LANE_REPORTS)/wrong_pin_side.txt
	@echo "lane: the check must fail on the lane with tests/floorplan/move_macro.tcl applied"
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/floorplan/move_macro.tcl RUN_LOG_NAME_STEM=3_moved_macro \
	  PLACED_ODB=$(CURDIR)/$(LANE_RESULTS)/3_place.odb MOVED_ODB=$(CURDIR)/$(LANE_REPORTS)/moved_macro.odb
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/floorplan_facts.tcl RUN_LOG_NAME_STEM=3_moved_facts \
	  FACTS_ODB=$(CURDIR)/$(LANE_REPORTS)/moved_macro.odb FACTS_SDC=$(CURDIR)/constraints/dmc_lane_func.sdc \
	  FACTS_JSON=$(CURDIR)/$(LANE_MOVED_FACTS)
	status=0; python3 scripts/check_floorplan.py --targets $(LANE_TARGETS) \
	  --facts $(LANE_MOVED_FACTS) > $(LANE_REPORTS)/moved_macro.txt || status=$$?; \
	  cat $(LANE_REPORTS)/moved_macro.txt; test $$status -eq 1
	grep -q "^FAIL macro placement: .* overlaps" $(LANE_REPORTS)/moved_macro.txt
	@echo "lane: check passed, and failed on both bad inputs"

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-cts lane-route lane-final lane-abstract lane-early-views
lane-synth: $(LANE_STAMPS)/synth.done
lane-floorplan: $(LANE_STAMPS)/floorplan.done
lane-gpl: $(LANE_STAMPS)/gpl.done
lane-place: $(LANE_STAMPS)/place.done
lane-cts: $(LANE_STAMPS)/cts.done
lane-route: $(LANE_STAMPS)/route.done
lane-final: $(LANE_STAMPS)/final.done
lane-abstract: $(LANE_STAMPS)/abstract.done
lane-early-views: $(LANE_STAMPS)/early_views.done
