# Clock tree report targets

include scripts/flat_timing/rules.mk

CLOCK_TREE_DIR ?= build/clock_tree
CLOCK_TREE_SESSIONS := flat_slow flat_fast lane_slow lane_fast
CLOCK_TREE_LANE_ODB ?= $(FLAT_LANE_ODB)

# One session per level and corner
# flat reads the top with its four lanes, lane reads one lane alone.
.PHONY: clock-tree-force
$(CLOCK_TREE_DIR)/%/clock_tree.txt: $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) clock-tree-force
	@mkdir -p $(@D)
	@rm -f $@
	@echo "clock tree: $(subst _, design at the ,$*) corner"
	set -o pipefail; $(FLAT_INPUTS) FLAT_DESIGN=$(if $(filter flat,$(word 1,$(subst _, ,$*))),iringa_dmc,dmc_lane) \
	  FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_OUT=$(@D) $(FLAT_STA) scripts/clock_tree/clock_tree.tcl 2>&1 \
	  | tee $(@D)/session.log

# Lane with one register's clock moved off the tree
$(CLOCK_TREE_DIR)/moved_sink/dmc_lane.v: $(CLOCK_TREE_LANE_ODB) tests/flat_timing/move_sink_clock.tcl
	MOVE_ODB=$< MOVE_NETLIST=$@ $(FLAT_OPENROAD) tests/flat_timing/move_sink_clock.tcl

# Report, after it has failed on the moved sink
# The bad input is read without a SPEF, which no longer fits its netlist.
.PHONY: clock-tree-report
clock-tree-report: $(foreach session,$(CLOCK_TREE_SESSIONS),$(CLOCK_TREE_DIR)/$(session)/clock_tree.txt) \
  $(CLOCK_TREE_DIR)/moved_sink/dmc_lane.v
	@echo "clock tree: the report must fail on the lane with one register's clock moved"
	status=0; $(FLAT_INPUTS) FLAT_LANE_NETLIST=$(CLOCK_TREE_DIR)/moved_sink/dmc_lane.v FLAT_LANE_SPEF= \
	  FLAT_DESIGN=dmc_lane FLAT_CORNER=slow FLAT_OUT=$(CLOCK_TREE_DIR)/moved_sink $(FLAT_STA) \
	  scripts/clock_tree/clock_tree.tcl > $(CLOCK_TREE_DIR)/moved_sink/session.log 2>&1 || status=$$?; \
	  tail -2 $(CLOCK_TREE_DIR)/moved_sink/session.log; test $$status -eq 1
	grep -q "^  register clock pins without a clock: 1," $(CLOCK_TREE_DIR)/moved_sink/session.log
	grep -q "^CLOCK TREE dmc_lane slow FAIL" $(CLOCK_TREE_DIR)/moved_sink/session.log
	@echo "clock tree: failed as it should on the moved sink"
	cat $(foreach session,$(CLOCK_TREE_SESSIONS),$(CLOCK_TREE_DIR)/$(session)/clock_tree.txt) > $(CLOCK_TREE_DIR)/report.txt
	@echo "CLOCK TREE REPORT PASS, every sink reached at both corners (reported only, as the plan sets no limit)" \
	  | tee -a $(CLOCK_TREE_DIR)/report.txt

# Report on the newest files
.PHONY: clock-tree-report-interim
clock-tree-report-interim: $(FLAT_NEWEST_FILES)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree-report $(FLAT_INTERIM_INPUTS) \
	  CLOCK_TREE_DIR=build/clock_tree/interim$(if $(FLAT_ESTIMATED),/estimated) CLOCK_TREE_LANE_ODB=$(FLAT_NEWEST_LANE_ODB)
