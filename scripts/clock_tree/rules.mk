# Clock tree report targets

include scripts/flat_timing/rules.mk

CLOCK_TREE_DIR ?= build/clock_tree
CLOCK_TREE_ODB ?= $(FLAT_TOP_ODB)
CLOCK_TREE_SPEF ?= $(FLAT_TOP_SPEF)
CLOCK_TREE_LANE_VIEWS ?= build/lane_eco/views
CLOCK_TREE_CORNERS := slow typ fast
CLOCK_TREE_MOVED_PIN ?= u_lane2/core_clk
CLOCK_TREE_OPENROAD := openroad -threads 1 -no_init -no_splash -exit
CLOCK_TREE_INPUTS = CLOCK_TREE_ODB=$(CLOCK_TREE_ODB) CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF) \
  CLOCK_TREE_LANE_VIEWS=$(CLOCK_TREE_LANE_VIEWS)
CLOCK_TREE_EXTRACTED = $(filter $(FLAT_TOP_EXTRACT)/parasitics,$(CLOCK_TREE_SPEF))

# One session per corner
# The top is read from its database with the lanes' timing views, as
# sign-off reads it. A session that stops leaves no session.txt, and the
# summary then fails on it.
.PHONY: clock-tree-force
$(CLOCK_TREE_DIR)/%/session.txt: $(CLOCK_TREE_EXTRACTED) clock-tree-force
	@mkdir -p $(@D)
	@rm -f $@
	@echo "clock tree: the $* corner"
	set -o pipefail; $(CLOCK_TREE_INPUTS) CLOCK_TREE_CORNER=$* CLOCK_TREE_OUT=$(@D) $(CLOCK_TREE_OPENROAD) \
	  scripts/clock_tree/clock_tree.tcl 2>&1 | tee $(@D)/session.log || echo "clock tree: $* stopped, see $(@D)/session.log"

# Database with one clock sink moved off the tree
$(CLOCK_TREE_DIR)/moved_sink/moved.odb: $(CLOCK_TREE_ODB) tests/flat_timing/move_sink_clock.tcl
	MOVE_ODB=$< MOVE_ODB_OUT=$@ MOVE_PIN=$(CLOCK_TREE_MOVED_PIN) $(CLOCK_TREE_OPENROAD) tests/flat_timing/move_sink_clock.tcl

# Report, after it has failed on the moved sink and on an unreadable report
# The moved sink is read without a SPEF, which no longer fits its database.
# The unreadable report is the typical corner's setup report without its
# required times.
.PHONY: clock-tree-report
clock-tree-report: $(foreach corner,$(CLOCK_TREE_CORNERS),$(CLOCK_TREE_DIR)/$(corner)/session.txt) \
  $(CLOCK_TREE_DIR)/moved_sink/moved.odb
	@echo "clock tree: the report must fail with $(or $(CLOCK_TREE_MOVED_PIN),a register's clock) off the tree"
	@mkdir -p $(CLOCK_TREE_DIR)/moved_sink/typ
	$(CLOCK_TREE_INPUTS) CLOCK_TREE_ODB=$(CLOCK_TREE_DIR)/moved_sink/moved.odb CLOCK_TREE_SPEF=none CLOCK_TREE_CORNER=typ \
	  CLOCK_TREE_OUT=$(CLOCK_TREE_DIR)/moved_sink/typ $(CLOCK_TREE_OPENROAD) scripts/clock_tree/clock_tree.tcl \
	  > $(CLOCK_TREE_DIR)/moved_sink/typ/session.log 2>&1
	status=0; python3 scripts/clock_tree/summary.py --out $(CLOCK_TREE_DIR)/moved_sink \
	  --lane-views $(CLOCK_TREE_LANE_VIEWS) $(CLOCK_TREE_DIR)/moved_sink/typ > $(CLOCK_TREE_DIR)/moved_sink/verdict.txt \
	  || status=$$?; tail -4 $(CLOCK_TREE_DIR)/moved_sink/verdict.txt; test $$status -eq 1
	grep -q "^  typ: 1 sinks without a clock arrival" $(CLOCK_TREE_DIR)/moved_sink/verdict.txt
	grep -q "^CLOCK TREE REPORT FAIL" $(CLOCK_TREE_DIR)/moved_sink/verdict.txt
	@echo "clock tree: failed as it should on the moved sink"
	@echo "clock tree: the report must fail on a setup report without its required times"
	rm -rf $(CLOCK_TREE_DIR)/unparsed && mkdir -p $(CLOCK_TREE_DIR)/unparsed
	cp -r $(CLOCK_TREE_DIR)/typ $(CLOCK_TREE_DIR)/unparsed/typ
	grep -v "data required time" $(CLOCK_TREE_DIR)/typ/setup_paths.rpt > $(CLOCK_TREE_DIR)/unparsed/typ/setup_paths.rpt
	status=0; python3 scripts/clock_tree/summary.py --out $(CLOCK_TREE_DIR)/unparsed \
	  --lane-views $(CLOCK_TREE_LANE_VIEWS) $(CLOCK_TREE_DIR)/unparsed/typ > $(CLOCK_TREE_DIR)/unparsed/verdict.txt \
	  || status=$$?; tail -4 $(CLOCK_TREE_DIR)/unparsed/verdict.txt; test $$status -eq 1
	grep -q "setup_paths.rpt: path to .* lacks its" $(CLOCK_TREE_DIR)/unparsed/verdict.txt
	@echo "clock tree: failed as it should on the unreadable report"
	set -o pipefail; python3 scripts/clock_tree/summary.py --out $(CLOCK_TREE_DIR) --lane-views $(CLOCK_TREE_LANE_VIEWS) \
	  $(addprefix $(CLOCK_TREE_DIR)/,$(CLOCK_TREE_CORNERS)) | tee $(CLOCK_TREE_DIR)/summary.log

# Report on the newest top database, with placement parasitics where it has no extraction
.PHONY: clock-tree-report-interim
clock-tree-report-interim:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree-report \
	  CLOCK_TREE_DIR=$(CLOCK_TREE_DIR)/interim CLOCK_TREE_SPEF=none \
	  CLOCK_TREE_ODB=$(lastword $(wildcard $(addprefix $(FLAT_TOP_RESULTS)/,4_cts.odb 5_route.odb 6_final.odb)))
