# Top-level targets

TOP_BUILD := build/top
TOP_WORK := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/iringa_dmc/base
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_CONFIG := flow/iringa_dmc/config.mk
TOP_LANE_VIEWS ?= $(CURDIR)/build/lane_eco/views
TOP_ROUTING_VIEWS := $(CURDIR)/$(TOP_BUILD)/routing_views
TOP_ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(TOP_WORK) \
  LANE_VIEWS=$(TOP_LANE_VIEWS) ROUTING_VIEWS=$(TOP_ROUTING_VIEWS) NUM_CORES=8
TOP_ROUTE_ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/iringa_dmc/route.mk WORK_HOME=$(CURDIR)/$(TOP_WORK) \
  LANE_VIEWS=$(TOP_LANE_VIEWS) ROUTING_VIEWS=$(TOP_ROUTING_VIEWS) NUM_CORES=8
TOP_CTS_ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/iringa_dmc/cts.mk WORK_HOME=$(CURDIR)/$(TOP_WORK) \
  LANE_VIEWS=$(TOP_LANE_VIEWS) ROUTING_VIEWS=$(TOP_ROUTING_VIEWS) NUM_CORES=8

# Stage inputs
TOP_RTL = $(shell python3 -c "import glob, json; \
  files = lambda level: set(p for f in json.load(open('designs/' + level + '.json'))['files'] for p in glob.glob(f)); \
  print(' '.join(sorted(files('iringa_dmc') - files('dmc_lane'))))")
TOP_SDC := constraints/iringa_dmc_func.sdc constraints/iringa_dmc_shift.sdc constraints/iringa_dmc_common.tcl
TOP_VIEWS = $(wildcard $(TOP_LANE_VIEWS)/dmc_lane*)
TOP_SYNTH_INPUTS = $(TOP_CONFIG) $(TOP_RTL) $(TOP_SDC) $(TOP_VIEWS) flow/common/synth.tcl
TOP_FLOORPLAN_INPUTS = $(TOP_CONFIG) $(TOP_VIEWS) flow/iringa_dmc/post_floorplan.tcl flow/iringa_dmc/macros.tcl \
  flow/iringa_dmc/pins.tcl flow/iringa_dmc/rows.tcl flow/iringa_dmc/pdn.tcl flow/iringa_dmc/trim_grid.tcl flow/common/scan_replace.tcl \
  flow/common/clock_gate_test_enable.tcl flow/common/make_tracks.tcl flow/common/fastroute.tcl \
  flow/common/routing_view.py flow/common/macro_obstructions.tcl
TOP_PLACE_INPUTS = $(TOP_CONFIG) flow/iringa_dmc/pre_global_place.tcl flow/iringa_dmc/post_global_place.tcl \
  flow/iringa_dmc/post_detail_place.tcl flow/common/scan_stitch.tcl flow/common/tie_share.tcl
TOP_CTS_INPUTS = $(TOP_CONFIG) $(TOP_SDC) $(TOP_VIEWS) flow/iringa_dmc/cts.mk flow/iringa_dmc/pre_cts.tcl \
  flow/iringa_dmc/post_cts.tcl flow/common/clock_fanout.tcl
TOP_ROUTE_INPUTS = $(TOP_CONFIG) $(TOP_VIEWS) flow/iringa_dmc/cts.mk flow/iringa_dmc/route.mk \
  flow/iringa_dmc/pre_global_route.tcl flow/common/block_antennas.tcl flow/iringa_dmc/port_buffers.tcl \
  flow/iringa_dmc/close_lanes.tcl flow/iringa_dmc/pre_detail_route.tcl flow/iringa_dmc/legalize_reach.tcl
TOP_FINAL_INPUTS = $(TOP_CONFIG) $(TOP_VIEWS) flow/iringa_dmc/cts.mk flow/iringa_dmc/route.mk \
  $(wildcard build/lane_eco/orfs/results/ihp-sg13g2/dmc_lane/eco/6_final.gds)

# Content stamps
# A stamp's date moves only when the hash of its stage's inputs changes, so a
# stage is redone for a changed file and not for a fresh checkout. The
# stamps hash the lane's views, so they are taken once the views are made:
# in the release run R1 a parallel make hashed the views of an earlier build
# before the lane's ECO had written new ones, built the top from the new
# views, and a later make then took every top stage for changed.
.PHONY: top-stamp-force
$(TOP_STAMPS)/%.sha: top-stamp-force | top-views
	@mkdir -p $(TOP_STAMPS)
	@sha256sum $(TOP_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: $* inputs changed"; fi

# Lane views
# The top reads the lane's abstract after its ECO round; the lane flow writes it.
# With the lane's own views the rule depends on the lane's target, so that a
# parallel make builds the lane once; other views (the landing test's early
# views) are only looked for.
.PHONY: top-views
ifeq ($(TOP_LANE_VIEWS),$(CURDIR)/build/lane_eco/views)
top-views: lane-eco-views
endif
top-views:
	@test -f $(TOP_LANE_VIEWS)/dmc_lane.lef || { echo "top: no lane views in $(TOP_LANE_VIEWS)"; exit 1; }
	@mkdir -p $(TOP_ROUTING_VIEWS)
	@python3 flow/common/routing_view.py $(TOP_LANE_VIEWS)/dmc_lane.lef $(TOP_ROUTING_VIEWS)/dmc_lane.lef.new Metal5
	@for f in $(TOP_ROUTING_VIEWS)/*.lef.new; do cmp -s $$f $${f%.new} && rm $$f || mv $$f $${f%.new}; done

# Stages
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sha | top-views
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sha $(TOP_STAMPS)/synth.done
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.sha $(TOP_STAMPS)/floorplan.done
	$(TOP_ORFS) do-place elapsed
	touch $@

# Clock tree, memory clocks on the register tree, repair, and its report
$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.sha $(TOP_STAMPS)/place.done
	$(TOP_CTS_ORFS) do-cts
	$(TOP_CTS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/iringa_dmc/report_clock_tree.tcl RUN_LOG_NAME_STEM=4_report \
	  REPORT_STEM=4_cts
	$(TOP_CTS_ORFS) elapsed
	touch $@

# Global route with repair, detailed route and fill cells
$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/route.sha $(TOP_STAMPS)/cts.done
	$(TOP_ROUTE_ORFS) do-5_1_grt
	touch $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/grt.done
	$(TOP_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_ROUTE_ORFS) elapsed
	touch $@

# Final database, extraction, GDS
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.sha $(TOP_STAMPS)/route.done
	$(TOP_ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_ROUTE_ORFS) do-gds
	$(TOP_ROUTE_ORFS) elapsed
	touch $@

# Placement report and picture
TOP_LOGS := $(TOP_WORK)/logs/ihp-sg13g2/iringa_dmc/base
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/iringa_dmc/base
$(TOP_STAMPS)/report.done: $(TOP_STAMPS)/place.done flow/iringa_dmc/report_placement.tcl flow/iringa_dmc/picture.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/iringa_dmc/report_placement.tcl REPORT_STEM=3_place \
	  RUN_LOG_NAME_STEM=3_report > /dev/null
	grep -A9 "^Timing:\|^Regions:" $(TOP_LOGS)/3_report.log | grep -v "^--"
	REPORT_STEM=$(TOP_RESULTS)/3_place REPORT_IMAGE=$(TOP_BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash flow/iringa_dmc/picture.tcl -exit | grep "^Picture"
	touch $@

# Floorplan and scan facts, judged against the targets
# The check must also fail on each bad input under tests/floorplan.
TOP_FACTS := $(TOP_REPORTS)/3_place_facts.json
$(TOP_STAMPS)/check.done: $(TOP_STAMPS)/place.done flow/iringa_dmc/targets.json flow/iringa_dmc/facts.tcl \
  flow/common/floorplan_facts.tcl scripts/check_floorplan.py tests/floorplan/wrong_lane_orientation.json
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/iringa_dmc/facts.tcl RUN_LOG_NAME_STEM=3_facts \
	  FACTS_ODB=$(CURDIR)/$(TOP_RESULTS)/3_place.odb FACTS_SDC=$(CURDIR)/constraints/iringa_dmc_func.sdc \
	  FACTS_JSON=$(CURDIR)/$(TOP_FACTS)
	$(PYTHON) scripts/check_floorplan.py --targets flow/iringa_dmc/targets.json --facts $(TOP_FACTS) --stage placed
	@echo "top: the check must fail on tests/floorplan/wrong_lane_orientation.json"
	status=0; $(PYTHON) scripts/check_floorplan.py --targets tests/floorplan/wrong_lane_orientation.json \
	  --facts $(TOP_FACTS) --stage placed > $(TOP_REPORTS)/wrong_lane_orientation.txt || status=$$?; \
	  cat $(TOP_REPORTS)/wrong_lane_orientation.txt; test $$status -eq 1
	grep -q "^FAIL macro orientations: u_lane1 of dmc_lane is MY, expected R0" $(TOP_REPORTS)/wrong_lane_orientation.txt
	@echo "top: check passed, and failed on the bad input"
	touch $@

# Repair round on the routed top, not yet part of the flow
# It reroutes the nets of the router's last violations with the lanes closed
# below TopMetal1 for the global router, then repairs antennas. In run T6 it
# rerouted 11 nets and was left at 20 violations, so it was stopped.
.PHONY: top-route-fix
top-route-fix: $(TOP_STAMPS)/route.done
	$(TOP_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/iringa_dmc/route_fix.tcl RUN_LOG_NAME_STEM=5_4_route_fix

.PHONY: top-synth top-floorplan top-place top-check top-cts top-grt top-route top-final
top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/report.done
top-check: $(TOP_STAMPS)/check.done
top-cts: $(TOP_STAMPS)/cts.done
top-grt: $(TOP_STAMPS)/grt.done
top-route: $(TOP_STAMPS)/route.done
top-final: $(TOP_STAMPS)/final.done
