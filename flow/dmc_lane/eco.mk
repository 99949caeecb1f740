# Lane ECO stage

LANE_ECO := build/lane_eco
LANE_ECO_WORK := $(LANE_ECO)/orfs
LANE_ECO_RESULTS := $(LANE_ECO_WORK)/results/ihp-sg13g2/dmc_lane/eco

# The detailed router's result depends on its thread count, so the round
# always runs on four.
LANE_ECO_ROUND_ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/dmc_lane/route.mk WORK_HOME=$(CURDIR)/$(LANE_ECO_WORK) NUM_CORES=4
LANE_ECO_ORFS := $(LANE_ECO_ROUND_ORFS) FLOW_VARIANT=eco

LANE_ECO_INPUTS := $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.sdc \
  flow/common/eco_round.tcl flow/common/block_antennas.tcl flow/common/eco_rounds.py flow/common/eco_edits.tcl flow/common/eco_clock.tcl flow/common/clock_fanout.tcl \
  flow/dmc_lane/eco.mk flow/dmc_lane/eco_route_setup.tcl $(LANE_FINAL_INPUTS) $(LANE_SDC)

# Content stamp of the rounds' inputs
.PHONY: lane-eco-stamp-force
$(LANE_ECO)/stamps/eco.sha: lane-eco-stamp-force $(LANE_STAMPS)/final.done
	@mkdir -p $(LANE_ECO)/stamps
	@sha256sum $(LANE_ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "lane: ECO inputs changed"; fi

# ECO rounds on the routed lane, then the final database and GDS
# Each round reads sign-off's parasitics of the database that it starts
# from, mends slow clock nets, upsizes the drivers of nets over a slew or
# capacitance limit, buffers the load pins whose driver has no larger size,
# repairs setup by sizing alone and then hold (eco_edits.tcl), buffers what
# sizing left over a limit, puts a diode beside each memory input that has
# none on its net within BLOCK_ANTENNA_REACH um (block_antennas.tcl; the
# hook before global routing placed one at each pin, and legalization took
# some up to 75 um away, beyond the memories' 20 um halo), routes the changed
# nets and repairs antennas, first every net within ECO_ANTENNA_MARGIN
# percent of a limit, since check_antennas leaves out the cells' own Metal1; sign-off's extraction and timing of its result
# then decide whether it is kept. A rebuilt lane's first round with the
# stock repair lost 0.52 ns of setup to wire buffers timed without wires.
# Its rounds with hold repair to 0.12 ns lost as much again: the delay
# cells went in at the roots of the multiplier array's fan-out nets, and the
# slew repair that followed buffered them without wires. The rounds
# therefore repair only real hold misses, and the lane keeps the hold
# margin that its flow leaves (HOLD_SLACK_MARGIN in config.mk), 0.037 ns
# at sign-off after the rebuild against the 0.1 ns planned for its use in
# the top. Flat timing judges the lanes' hold inside the top.
$(LANE_ECO)/stamps/eco.done: $(LANE_ECO)/stamps/eco.sha
	@echo "lane: ECO rounds"
	@mkdir -p $(LANE_ECO)/stamps
	$(PYTHON) flow/common/eco_rounds.py --toml signoff/dmc_lane.toml --orfs "$(LANE_ECO_ROUND_ORFS)" \
	  --base $(LANE_RESULTS) --results-root $(LANE_ECO_WORK)/results/ihp-sg13g2/dmc_lane --final eco \
	  --work $(LANE_ECO)/rounds --rounds 3 --setup-target 0.05 --hold-target 0.0 --jobs 6 \
	  --round-vars "CORNERS='slow typ fast' ECO_ROUTE_SETUP_TCL=$(CURDIR)/flow/dmc_lane/eco_route_setup.tcl \
	    ECO_REPAIR_TIMING=0 ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.0 DETAILED_ROUTE_END_ITERATION=30 \
	    MAX_REPAIR_ANTENNAS_ITER_DRT=3 ECO_DRC_REPORT= ECO_EDITS_TCL=$(CURDIR)/flow/common/eco_edits.tcl \
	    ECO_CLOCK_TCL=$(CURDIR)/flow/common/eco_clock.tcl ECO_MAX_WIRE_LENGTH=4000 ECO_HOLD_SETUP_GUARD=0.3 ECO_NEW_BUFFER_SLEW=0.3 BLOCK_ANTENNA_REACH=100 ECO_ANTENNA_MARGIN=10"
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
.PHONY: lane-eco-views-stamp-force
$(LANE_ECO)/stamps/views.sha: lane-eco-views-stamp-force $(LANE_ECO)/stamps/eco.done
	@sha256sum $(LANE_ABSTRACT_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "lane: view inputs changed"; fi

# The views follow the ECO's result as well as their own inputs: with the
# content stamp alone, run L11's ECO rounds changed the lane and its views
# stayed those of the release run R1.
$(LANE_ECO)/stamps/views.done: $(LANE_ECO)/stamps/views.sha $(LANE_ECO)/stamps/eco.done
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
