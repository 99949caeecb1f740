# Top ECO stage

TOP_ECO_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/iringa_dmc/eco
TOP_ECO_WORK := $(TOP_BUILD)/eco_rounds

# The detailed router's result depends on its thread count, so the rounds
# always run on eight, as the route stage does.
TOP_ECO_ROUND_ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/iringa_dmc/route.mk WORK_HOME=$(CURDIR)/$(TOP_WORK) \
  LANE_VIEWS=$(TOP_LANE_VIEWS) ROUTING_VIEWS=$(TOP_ROUTING_VIEWS) NUM_CORES=8
TOP_ECO_ORFS := $(TOP_ECO_ROUND_ORFS) FLOW_VARIANT=eco

TOP_ECO_INPUTS = $(TOP_FINAL_INPUTS) flow/common/eco_round.tcl flow/common/block_antennas.tcl flow/common/eco_rounds.py \
  flow/common/restore_obstructions.tcl flow/common/macro_obstructions.tcl flow/iringa_dmc/eco.mk \
  flow/iringa_dmc/eco_route_setup.tcl flow/iringa_dmc/close_lanes.tcl flow/iringa_dmc/legalize_reach.tcl flow/common/eco_clock.tcl flow/common/eco_edits.tcl \
  flow/iringa_dmc/eco_edits.tcl flow/common/eco_wire_buffers.tcl flow/common/clock_fanout.tcl $(TOP_SDC)

# Content stamp of the rounds' inputs, beside the routed database's
.PHONY: top-eco-stamp-force
$(TOP_STAMPS)/eco.sha: top-eco-stamp-force $(TOP_STAMPS)/final.done
	@mkdir -p $(TOP_STAMPS)
	@sha256sum $(TOP_ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: ECO inputs changed"; fi

# ECO rounds on the routed top, then the final database and GDS
# Each round reads sign-off's parasitics of the database that it starts
# from, mends slow clock nets, upsizes the drivers of nets over a slew or
# capacitance limit, repairs setup by sizing alone and then hold
# (eco_edits.tcl), buffers the nets that sign-off's wires still leave over
# a limit halfway to their far loads and weak drivers on paths that miss
# setup (eco_wire_buffers.tcl), buffers what sizing left over a limit with test_mode
# free, puts a diode beside each lane or memory input and each gate that a
# lane drives that has none on its net within BLOCK_ANTENNA_REACH um
# (block_antennas.tcl), routes the changed nets and the route stage's last
# violations, and repairs antennas, first every net within
# ECO_ANTENNA_MARGIN percent of a limit, since check_antennas leaves out the
# cells' own Metal1. Sign-off's extraction and timing of its result then decide
# whether it is kept. The kept database gets the lane master's Metal5
# obstructions back before its final stage.
# Three rounds at most: in run R2 the second round left setup at -0.138 ns
# behind a weak driver, which the step of commit 6bada28 mended in one more
# round (run T15, +0.198 ns). A round that leaves nothing to repair ends
# the rounds.
# ECO_PATH_SLEW is 0.5 ns: in run R6 the worst path after two rounds
# (-0.127 ns) still ran through u_dispatcher/u_scheduler/_1660_, an
# sg13g2_nand3_1 (the kit's only nand3) that drove 34.8 fF at 0.539 ns of
# slew and took 0.845 ns, which 0.6 ns left out.
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.sha
	@echo "top: ECO rounds"
	$(PYTHON) flow/common/eco_rounds.py --toml signoff/iringa_dmc.toml --orfs "$(TOP_ECO_ROUND_ORFS)" \
	  --base $(TOP_RESULTS) --results-root $(TOP_WORK)/results/ihp-sg13g2/iringa_dmc --final eco \
	  --work $(TOP_ECO_WORK) --rounds 3 --setup-target 0.0 --hold-target 0.0 --jobs 8 \
	  --restore flow/common/restore_obstructions.tcl \
	  --round-vars "CORNERS='slow typ fast' ECO_ROUTE_SETUP_TCL=$(CURDIR)/flow/iringa_dmc/eco_route_setup.tcl \
	    ECO_REPAIR_TIMING=0 ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.05 ECO_HELD_PORTS=test_mode \
	    ECO_DRC_REPORT=$(CURDIR)/$(TOP_REPORTS)/5_route_drc.rpt ECO_EDITS_TCL=$(CURDIR)/flow/iringa_dmc/eco_edits.tcl \
	    ECO_CLOCK_TCL=$(CURDIR)/flow/common/eco_clock.tcl ECO_MAX_WIRE_LENGTH=4000 ECO_HOLD_SETUP_GUARD=0.3 ECO_NEW_BUFFER_SLEW=0.3 ECO_WIRE_BUFFER=sg13g2_buf_8 ECO_PATH_SLEW=0.5 BLOCK_ANTENNA_REACH=100 ECO_ANTENNA_MARGIN=10"
	$(TOP_ECO_ORFS) elapsed
	touch $@

.PHONY: top-eco
top-eco: $(TOP_STAMPS)/eco.done
