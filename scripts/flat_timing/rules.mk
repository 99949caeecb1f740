# Flat timing targets

# The clock tree rules include this file too
ifndef FLAT_TIMING_RULES
FLAT_TIMING_RULES := scripts/flat_timing/rules.mk

FLAT_TOP_RESULTS := build/top/orfs/results/ihp-sg13g2/iringa_dmc/base
FLAT_LANE_RESULTS := build/lane/orfs/results/ihp-sg13g2/dmc_lane/base
FLAT_NETLIST_DIR ?= build/flat_timing/netlists
FLAT_TOP_FINAL ?= build/top/orfs/results/ihp-sg13g2/iringa_dmc/eco
FLAT_TOP_ODB ?= $(FLAT_TOP_FINAL)/6_final.odb
FLAT_LANE_ODB ?= build/lane_eco/orfs/results/ihp-sg13g2/dmc_lane/eco/6_final.odb
FLAT_TOP_NETLIST ?= $(FLAT_NETLIST_DIR)/iringa_dmc.v
FLAT_LANE_NETLIST ?= $(FLAT_NETLIST_DIR)/dmc_lane.v
FLAT_TOP_EXTRACT ?= build/top/extract
FLAT_TOP_SPEF ?= $(FLAT_TOP_EXTRACT)/parasitics
FLAT_LANE_SPEF ?= build/lane_eco/extract/parasitics
FLAT_CLOCKS ?= propagated
FLAT_TIMING_DIR ?= build/flat_timing
FLAT_MODES := func shift
FLAT_CORNERS := slow typ fast
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)_,$(FLAT_CORNERS)))
FLAT_STA := sta -threads 1 -no_init -no_splash -exit
FLAT_OPENROAD := openroad -threads 1 -no_init -no_splash -exit
FLAT_INPUTS = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_CLOCKS=$(FLAT_CLOCKS)

# Netlists of the final databases
# The flow's 6_final.v lacks the antenna diodes that the final SPEF names,
# so each level's netlist is written again from its 6_final.odb.
$(FLAT_NETLIST_DIR)/iringa_dmc.v: $(FLAT_TOP_ODB) scripts/flat_timing/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_FILE=$@ $(FLAT_OPENROAD) scripts/flat_timing/write_netlist.tcl

$(FLAT_NETLIST_DIR)/dmc_lane.v: $(FLAT_LANE_ODB) scripts/flat_timing/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_FILE=$@ $(FLAT_OPENROAD) scripts/flat_timing/write_netlist.tcl

# Parasitics of the final top at every corner
# Sign-off extracts them, as the hand-off does into the same folder. The
# lane's come from its views after the ECO round.
$(FLAT_TOP_EXTRACT)/parasitics: $(FLAT_TOP_ODB)
	$(SIGNOFF) run signoff/iringa_dmc.toml -D results=$(FLAT_TOP_FINAL) --only parasitics --out $(FLAT_TOP_EXTRACT)

# One session per mode and corner
# A session that can't link, read or constrain the design leaves no figures
# and make goes on, so that the summary names every session that failed.
.PHONY: flat-timing-force
FLAT_EXTRACTED = $(filter $(FLAT_TOP_EXTRACT)/parasitics,$(FLAT_TOP_SPEF))
$(FLAT_TIMING_DIR)/%/figures.txt: $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) $(FLAT_EXTRACTED) flat-timing-force
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/lane_boundary.txt
	@echo "flat timing: $(subst _, mode at the ,$*) corner"
	set -o pipefail; $(FLAT_INPUTS) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_OUT=$(@D) $(FLAT_STA) scripts/flat_timing/flat_timing.tcl 2>&1 | tee $(@D)/session.log \
	  || echo "flat timing: $* stopped, see $(@D)/session.log"

# Functional mode at the slow corner with a 4 ns core clock
$(FLAT_TIMING_DIR)/tight_clock/func_slow/figures.txt: $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) $(FLAT_EXTRACTED) \
  flat-timing-force
	@mkdir -p $(@D)
	@rm -f $@
	@echo "flat timing: functional mode at the slow corner with tests/flat_timing/tight_clock.sdc"
	set -o pipefail; $(FLAT_INPUTS) FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC_OVERRIDE=tests/flat_timing/tight_clock.sdc \
	  FLAT_OUT=$(@D) $(FLAT_STA) scripts/flat_timing/flat_timing.tcl 2>&1 | tee $(@D)/session.log

# Summary, after the check has failed on the tight clock
.PHONY: flat-timing
flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_TIMING_DIR)/$(session)/figures.txt) \
  $(FLAT_TIMING_DIR)/tight_clock/func_slow/figures.txt
	@echo "flat timing: the check must fail with a 4 ns core clock"
	status=0; python3 scripts/flat_timing/summary.py --out $(FLAT_TIMING_DIR)/tight_clock \
	  $(FLAT_TIMING_DIR)/tight_clock/func_slow > $(FLAT_TIMING_DIR)/tight_clock/verdict.txt || status=$$?; \
	  cat $(FLAT_TIMING_DIR)/tight_clock/verdict.txt; test $$status -eq 1
	grep -q "^  func slow setup WNS -[0-9.]* ns" $(FLAT_TIMING_DIR)/tight_clock/verdict.txt
	grep -q "^FLAT TIMING FAIL" $(FLAT_TIMING_DIR)/tight_clock/verdict.txt
	@echo "flat timing: failed as it should with the tight clock"
	python3 scripts/flat_timing/summary.py --out $(FLAT_TIMING_DIR) $(addprefix $(FLAT_TIMING_DIR)/,$(FLAT_SESSIONS))

# Interim netlists
# Until a level's final database exists, its netlist comes from its newest
# one, with parasitics estimated from placement beside it.
FLAT_INTERIM_DIR ?= build/flat_timing/interim
FLAT_INTERIM_TOP_ODB ?= $(lastword $(wildcard $(addprefix $(FLAT_TOP_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb)))
FLAT_INTERIM_LANE_ODB ?= $(lastword $(wildcard $(addprefix $(FLAT_LANE_RESULTS)/,4_cts.odb 5_route.odb)))

$(FLAT_INTERIM_DIR)/iringa_dmc.v: $(FLAT_INTERIM_TOP_ODB) scripts/flat_timing/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_FILE=$@ NETLIST_SPEF=$(@:.v=_estimated.spef) $(FLAT_OPENROAD) scripts/flat_timing/write_netlist.tcl

$(FLAT_INTERIM_DIR)/dmc_lane.v: $(FLAT_INTERIM_LANE_ODB) scripts/flat_timing/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_FILE=$@ NETLIST_SPEF=$(@:.v=_estimated.spef) $(FLAT_OPENROAD) scripts/flat_timing/write_netlist.tcl

# Newest files of each level
# A level with its final database is read with its SPEF, and one without it
# from its interim netlist with no SPEF, or with the estimate when
# FLAT_ESTIMATED is 1. The clocks stay ideal while the top is only placed.
FLAT_ESTIMATED ?=
ifneq ($(wildcard $(FLAT_TOP_ODB)),)
FLAT_NEWEST_TOP := FLAT_TOP_NETLIST=$(FLAT_NETLIST_DIR)/iringa_dmc.v FLAT_TOP_SPEF=$(FLAT_TOP_SPEF)
FLAT_NEWEST_FILES := $(FLAT_NETLIST_DIR)/iringa_dmc.v
FLAT_NEWEST_CLOCKS := propagated
else
FLAT_NEWEST_TOP := FLAT_TOP_NETLIST=$(FLAT_INTERIM_DIR)/iringa_dmc.v \
  FLAT_TOP_SPEF=$(if $(FLAT_ESTIMATED),$(FLAT_INTERIM_DIR)/iringa_dmc_estimated.spef)
FLAT_NEWEST_FILES := $(FLAT_INTERIM_DIR)/iringa_dmc.v
FLAT_NEWEST_CLOCKS := $(if $(findstring 3_place,$(FLAT_INTERIM_TOP_ODB)),ideal,propagated)
endif
ifneq ($(wildcard $(FLAT_LANE_ODB)),)
FLAT_NEWEST_LANE := FLAT_LANE_NETLIST=$(FLAT_NETLIST_DIR)/dmc_lane.v FLAT_LANE_SPEF=$(FLAT_LANE_SPEF)
FLAT_NEWEST_FILES += $(FLAT_NETLIST_DIR)/dmc_lane.v
FLAT_NEWEST_LANE_ODB := $(FLAT_LANE_ODB)
else
FLAT_NEWEST_LANE := FLAT_LANE_NETLIST=$(FLAT_INTERIM_DIR)/dmc_lane.v \
  FLAT_LANE_SPEF=$(if $(FLAT_ESTIMATED),$(FLAT_INTERIM_DIR)/dmc_lane_estimated.spef)
FLAT_NEWEST_FILES += $(FLAT_INTERIM_DIR)/dmc_lane.v
FLAT_NEWEST_LANE_ODB := $(FLAT_INTERIM_LANE_ODB)
endif
FLAT_INTERIM_INPUTS = $(FLAT_NEWEST_TOP) $(FLAT_NEWEST_LANE) FLAT_CLOCKS=$(FLAT_NEWEST_CLOCKS)

# Flat timing on the newest files
.PHONY: flat-timing-interim
flat-timing-interim: $(FLAT_NEWEST_FILES)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing $(FLAT_INTERIM_INPUTS) \
	  FLAT_TIMING_DIR=$(FLAT_INTERIM_DIR)$(if $(FLAT_ESTIMATED),/estimated)

# Partition budgets against the flat timing
# The table reads the sessions that flat-timing left in FLAT_TIMING_DIR. It
# must first stop on a port group that matches no lane pin and on a folder
# without sessions. FLAT_RUN_NAME names the run in the table.
FLAT_BUDGETS_DIR ?= $(FLAT_TIMING_DIR)/budgets
FLAT_BUDGETS_TOML ?= signoff/dmc_lane.toml
FLAT_RUN_NAME ?=
FLAT_RUN_OPTION = $(if $(FLAT_RUN_NAME),--run "$(FLAT_RUN_NAME)")

.PHONY: partition-budgets
partition-budgets:
	@mkdir -p $(FLAT_BUDGETS_DIR)/unmatched_group $(FLAT_BUDGETS_DIR)/no_sessions
	@echo "partition budgets: the table must stop on a port group that matches no lane pin"
	status=0; python3 scripts/flat_timing/budgets.py --toml scripts/flat_timing/tests/unmatched_group.toml \
	  --flat $(FLAT_TIMING_DIR) --out $(FLAT_BUDGETS_DIR)/unmatched_group \
	  > $(FLAT_BUDGETS_DIR)/unmatched_group/verdict.txt || status=$$?; \
	  tail -2 $(FLAT_BUDGETS_DIR)/unmatched_group/verdict.txt; test $$status -eq 2
	grep -q "ref_adress\* matches no lane port" $(FLAT_BUDGETS_DIR)/unmatched_group/verdict.txt
	@echo "partition budgets: the table must stop without the flat timing sessions"
	status=0; python3 scripts/flat_timing/budgets.py --toml $(FLAT_BUDGETS_TOML) --flat $(FLAT_BUDGETS_DIR)/no_sessions \
	  --out $(FLAT_BUDGETS_DIR)/no_sessions > $(FLAT_BUDGETS_DIR)/no_sessions/verdict.txt || status=$$?; \
	  tail -2 $(FLAT_BUDGETS_DIR)/no_sessions/verdict.txt; test $$status -eq 2
	grep -q "missing flat timing figures" $(FLAT_BUDGETS_DIR)/no_sessions/verdict.txt
	@echo "partition budgets: stopped as they should"
	python3 scripts/flat_timing/budgets.py --toml $(FLAT_BUDGETS_TOML) --flat $(FLAT_TIMING_DIR) \
	  --out $(FLAT_BUDGETS_DIR) $(FLAT_RUN_OPTION)

# Excerpts of the flat timing for a run record
# They must first stop on a setup report that has lost its slack lines.
.PHONY: flat-timing-excerpts
flat-timing-excerpts:
	@echo "flat timing excerpts: they must stop on a setup report without its slack lines"
	rm -rf $(FLAT_TIMING_DIR)/unparsed && mkdir -p $(FLAT_TIMING_DIR)/unparsed/func_slow
	cp $(addprefix $(FLAT_TIMING_DIR)/func_slow/,figures.txt hold_paths.rpt) $(FLAT_TIMING_DIR)/unparsed/func_slow
	grep -v "slack (" $(FLAT_TIMING_DIR)/func_slow/setup_paths.rpt > $(FLAT_TIMING_DIR)/unparsed/func_slow/setup_paths.rpt
	status=0; python3 scripts/flat_timing/excerpts.py --out $(FLAT_TIMING_DIR)/unparsed/excerpts.rst \
	  $(FLAT_TIMING_DIR)/unparsed/func_slow > $(FLAT_TIMING_DIR)/unparsed/verdict.txt || status=$$?; \
	  tail -2 $(FLAT_TIMING_DIR)/unparsed/verdict.txt; test $$status -eq 2
	grep -q "has no slack line" $(FLAT_TIMING_DIR)/unparsed/verdict.txt
	@echo "flat timing excerpts: stopped as they should"
	python3 scripts/flat_timing/excerpts.py --out $(FLAT_TIMING_DIR)/excerpts.rst $(FLAT_RUN_OPTION) \
	  $(addprefix $(FLAT_TIMING_DIR)/,$(FLAT_SESSIONS))

endif
