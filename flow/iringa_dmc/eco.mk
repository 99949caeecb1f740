# Top ECO stage

TOP_ECO_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/iringa_dmc/eco
TOP_BASE_EXTRACT := $(TOP_BUILD)/extract_base

# The detailed router's result depends on its thread count, so the round
# always runs on eight, as the route stage does.
TOP_ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/iringa_dmc/route.mk WORK_HOME=$(CURDIR)/$(TOP_WORK) \
  LANE_VIEWS=$(TOP_LANE_VIEWS) ROUTING_VIEWS=$(TOP_ROUTING_VIEWS) FLOW_VARIANT=eco NUM_CORES=8

TOP_ECO_INPUTS = $(TOP_FINAL_INPUTS) flow/iringa_dmc/eco.tcl flow/iringa_dmc/eco.mk flow/iringa_dmc/close_lanes.tcl \
  $(TOP_SDC)

# Content stamp of the round's inputs, beside the routed database's
.PHONY: top-eco-stamp-force
$(TOP_STAMPS)/eco.sha: top-eco-stamp-force $(TOP_STAMPS)/final.done
	@mkdir -p $(TOP_STAMPS)
	@sha256sum $(TOP_ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: ECO inputs changed"; fi

# ECO round on the routed top, then the final database and GDS
# The round reads sign-off's parasitics of the routed top at all three
# corners. Margins: 50 ps of setup and hold in hand, since the nets that the
# round changes are timed without wires until they are routed.
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.sha
	@echo "top: parasitics of the routed top"
	$(SIGNOFF) run signoff/iringa_dmc.toml --only parasitics --out $(TOP_BASE_EXTRACT) \
	  -D results=$(TOP_RESULTS)
	@echo "top: ECO round"
	@mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/iringa_dmc/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  CORNERS="slow typ fast" ECO_START_ODB=$(CURDIR)/$(TOP_RESULTS)/6_final.odb \
	  ECO_PARASITICS=$(CURDIR)/$(TOP_BASE_EXTRACT)/parasitics ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.05 \
	  ECO_DRC_REPORT=$(CURDIR)/$(TOP_REPORTS)/5_route_drc.rpt
	@echo "top: final database and GDS after the ECO"
	$(TOP_ECO_ORFS) do-6_report
	$(TOP_ECO_ORFS) do-gds
	$(TOP_ECO_ORFS) elapsed
	touch $@

.PHONY: top-eco
top-eco: $(TOP_STAMPS)/eco.done
