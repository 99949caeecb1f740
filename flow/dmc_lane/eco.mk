# Lane ECO stage

LANE_ECO := build/lane_eco
LANE_ECO_WORK := $(LANE_ECO)/orfs
LANE_ECO_RESULTS := $(LANE_ECO_WORK)/results/ihp-sg13g2/dmc_lane/eco
LANE_ECO_PARASITICS := $(LANE_EXTRACT)/parasitics

# The detailed router's result depends on its thread count, so the round
# always runs on four.
LANE_ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/dmc_lane/route.mk WORK_HOME=$(CURDIR)/$(LANE_ECO_WORK) \
  FLOW_VARIANT=eco NUM_CORES=4

LANE_ECO_INPUTS := $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.sdc \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(LANE_ECO_PARASITICS)/$(corner).spef) \
  flow/dmc_lane/eco.tcl $(LANE_FINAL_INPUTS)

# Content stamp of the round's inputs
.PHONY: lane-eco-stamp-force
$(LANE_ECO)/stamps/eco.sha: lane-eco-stamp-force $(LANE_STAMPS)/abstract.done
	@mkdir -p $(LANE_ECO)/stamps
	@sha256sum $(LANE_ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "lane: ECO inputs changed"; fi

# ECO round on the routed lane, then the final database and GDS
# The round reads sign-off's parasitics of the routed lane at all three
# corners, so that the typical clock slew is reported with the others.
$(LANE_ECO)/stamps/eco.done: $(LANE_ECO)/stamps/eco.sha
	@echo "lane: ECO round"
	@mkdir -p $(LANE_ECO_RESULTS) $(LANE_ECO)/stamps
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_ECO_RESULTS)/6_1_fill.sdc
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_ECO_RESULTS)/6_final.sdc
	$(LANE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dmc_lane/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  CORNERS="slow typ fast" ECO_START_ODB=$(CURDIR)/$(LANE_RESULTS)/6_final.odb \
	  ECO_PARASITICS=$(CURDIR)/$(LANE_ECO_PARASITICS)
	@echo "lane: final database and GDS after the ECO"
	$(LANE_ECO_ORFS) do-6_report
	$(LANE_ECO_ORFS) do-gds
	$(LANE_ECO_ORFS) elapsed
	touch $@

.PHONY: lane-eco
lane-eco: $(LANE_ECO)/stamps/eco.done

# Views of the lane after the ECO, one corner a session
# The top is placed and routed against the views of the lane before the ECO,
# which has the same pins; its sign-off and hand-off read these, with the GDS
# after the ECO.
LANE_ECO_EXTRACT := $(LANE_ECO)/extract
LANE_ECO_VIEWS := $(LANE_ECO)/views
$(LANE_ECO)/stamps/views.done: $(LANE_ECO)/stamps/eco.done
	@echo "lane: views after the ECO"
	$(SIGNOFF) run signoff/dmc_lane.toml -D results=$(LANE_ECO_RESULTS) --only parasitics --out $(LANE_ECO_EXTRACT)
	for corner in slow typ fast; do \
	  spef=$$(ls $(LANE_ECO_EXTRACT)/parasitics/$${corner}_*.spef 2>/dev/null); \
	  test -f "$$spef" || { echo "lane: no $$corner parasitics after the ECO"; exit 1; }; \
	  $(LANE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views_cts.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEW_CORNERS="slow typ fast" VIEWS_STEM=6_final VIEWS_DIR=$(CURDIR)/$(LANE_ECO_VIEWS) \
	    VIEWS_OPEN_LAYER=TopMetal1 VIEWS_SPEF=$(CURDIR)/$$spef || exit 1; \
	done
	touch $@

.PHONY: lane-eco-views
lane-eco-views: $(LANE_ECO)/stamps/views.done
