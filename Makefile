# Iringa-DMC build

SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all test model-test bench lane top signoff clean

all: views

# Flow rules of each level
include flow/dmc_lane/rules.mk
include flow/dmc_lane/eco.mk
include flow/iringa_dmc/rules.mk
include flow/iringa_dmc/eco.mk
include flow/handoff.mk

# Own checks on the netlists
include tests/scan/rules.mk
include tests/latency/rules.mk
include tests/power/rules.mk
include scripts/flat_timing/rules.mk
include scripts/clock_tree/rules.mk
include scripts/utilization/rules.mk
include scripts/routing/rules.mk
include scripts/rc_correlation/rules.mk
include scripts/gating/rules.mk
include scripts/antenna/rules.mk

# Reference model
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# Shift table for software
build/shift_table.hex: model/shift_table.py
	@mkdir -p build
	$(PYTHON) -m model.shift_table --hex $@

# Test cases from the model
tests/cases/.generated: tests/gen_cases.py model/dmc_model.py model/shift_table.py
	$(PYTHON) tests/gen_cases.py --out tests/cases
	@touch $@

# Landing test, as CI runs it
test:
	$(PYTHON) scripts/run_tests.py

# Every level to GDS and sign-off, then the own checks on the final netlists
# The top's sign-off reads the lane's report (its LVS, levels and power), not
# its verdict, so each level's exit status is kept and judged at the end: a
# failing lane still leaves the top's figures.
.PHONY: lane-signoff top-signoff own-checks
SIGNOFF_STATUS := build/signoff/status
signoff: lane-signoff top-signoff own-checks
	@fail=; for design in dmc_lane iringa_dmc; do \
	  status=$$(cat $(SIGNOFF_STATUS)/$$design 2>/dev/null || echo missing); \
	  echo "signoff: $$design exit status $$status"; \
	  test "$$status" = 0 || fail=1; \
	done; test -z "$$fail"

lane-signoff: lane-eco-views
	@mkdir -p $(SIGNOFF_STATUS)
	$(SIGNOFF) run signoff/dmc_lane.toml; echo $$? > $(SIGNOFF_STATUS)/dmc_lane

top-signoff: top-eco lane-signoff
	@mkdir -p $(SIGNOFF_STATUS)
	$(SIGNOFF) run signoff/iringa_dmc.toml; echo $$? > $(SIGNOFF_STATUS)/iringa_dmc

own-checks: top-eco lane-eco-views
	$(MAKE) -j1 -k scan latency power flat-timing clock-tree-report utilization partition-budgets flat-timing-excerpts antenna

clean:
	rm -rf build/*

# Constraints and taps before routing
LANE_GPL_ODB := build/lane/orfs/results/ihp-sg13g2/dmc_lane/base/3_3_place_gp.odb
TOP_SYNTH_V := build/top/orfs/results/ihp-sg13g2/iringa_dmc/base/1_2_yosys.v

lane-early: lane-gpl
	$(SIGNOFF) run signoff/dmc_lane.toml --early $(LANE_GPL_ODB) --out build/signoff/dmc_lane.early

# The landing test runs these with TOP_LANE_VIEWS set to the lane's early views.
top-early: top-synth
	$(SIGNOFF) run signoff/iringa_dmc.toml --early $(TOP_SYNTH_V) --out build/signoff/iringa_dmc.early \
	  -D lane_views=$(patsubst $(CURDIR)/%,%,$(TOP_LANE_VIEWS))

# Four-state reset check on the RTL
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

fourstate:
	@mkdir -p build/fourstate
	iverilog -g2012 -DFUNCTIONAL -o build/fourstate/rtl.vvp -s fourstate_tb tests/fourstate/fourstate_tb.sv rtl/*.sv \
	  $(SRAM_MODELS) $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v 2> build/fourstate/compile.log
	vvp -n build/fourstate/rtl.vvp | tee build/fourstate/run.log
	grep -q "^FOURSTATE PASS" build/fourstate/run.log
