# Fixed latency check

LATENCY_LANE_NETLIST ?= build/lane_eco/orfs/results/ihp-sg13g2/dmc_lane/eco/6_final.v
LATENCY_TOP_NETLIST ?= build/top/orfs/results/ihp-sg13g2/iringa_dmc/eco/6_final.v
LATENCY_OUT ?= build/latency
LATENCY_RUN := python3 tests/latency/run_latency.py
LATENCY_EXTRA_REFERENCE = $(LATENCY_OUT)/extra_reference
LATENCY_EXTRA_ARITHMETIC = $(LATENCY_OUT)/extra_arithmetic

# Both latencies on the netlists, then on two bad copies
.PHONY: latency latency-bad latency-interim
latency latency-bad latency-interim: SHELL := /bin/bash
LATENCY_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

latency:
	@mkdir -p $(LATENCY_OUT)
	$(LATENCY_RUN) --top $(LATENCY_TOP_NETLIST) --lane $(LATENCY_LANE_NETLIST) --out $(LATENCY_OUT)/check \
	  || { printf "latency: see $(LATENCY_OUT)/check/report.txt\nLATENCY FAIL\n" > $(LATENCY_OUT)/summary.txt; exit 1; }
	@$(LATENCY_MAKE) latency-bad LATENCY_LANE_NETLIST=$(LATENCY_LANE_NETLIST) \
	  LATENCY_TOP_NETLIST=$(LATENCY_TOP_NETLIST) LATENCY_OUT=$(LATENCY_OUT) \
	  || { echo "LATENCY FAIL: the check did not fail as required on a bad netlist" | tee $(LATENCY_OUT)/summary.txt; exit 1; }
	@echo "latency: check passed on $(LATENCY_TOP_NETLIST) and $(LATENCY_LANE_NETLIST)," \
	  "and failed on both bad copies" | tee $(LATENCY_OUT)/summary.txt
	@echo "LATENCY PASS" | tee -a $(LATENCY_OUT)/summary.txt

# Each bad copy has one register stage added, and the check must fail on it with one cycle more
latency-bad:
	@echo "latency: the check must fail with a register added on the reference path"
	python3 tests/latency/add_stage.py reference --netlist $(LATENCY_TOP_NETLIST) \
	  --out $(LATENCY_EXTRA_REFERENCE)/iringa_dmc.v
	set -o pipefail; status=0; $(LATENCY_RUN) --top $(LATENCY_EXTRA_REFERENCE)/iringa_dmc.v \
	  --lane $(LATENCY_LANE_NETLIST) --out $(LATENCY_EXTRA_REFERENCE) | grep -v "^LATENCY FAIL$$" || status=$$?; \
	  test $$status -eq 1
	grep -q "^LATENCY1 6 cycles .*: FAIL" $(LATENCY_EXTRA_REFERENCE)/report.txt
	@echo "latency: the check must fail with a register added between the operands and the result"
	python3 tests/latency/add_stage.py arithmetic --netlist $(LATENCY_LANE_NETLIST) \
	  --out $(LATENCY_EXTRA_ARITHMETIC)/dmc_lane.v
	set -o pipefail; status=0; $(LATENCY_RUN) --top $(LATENCY_TOP_NETLIST) \
	  --lane $(LATENCY_EXTRA_ARITHMETIC)/dmc_lane.v --out $(LATENCY_EXTRA_ARITHMETIC) | grep -v "^LATENCY FAIL$$" \
	  || status=$$?; test $$status -eq 1
	grep -q "^LATENCY2 simulation 2 cycle(s) .*: FAIL" $(LATENCY_EXTRA_ARITHMETIC)/report.txt
	grep -q "^LATENCY2 netlist 2 register stage(s) .*: FAIL" $(LATENCY_EXTRA_ARITHMETIC)/report.txt

# The same check on netlists written from the newest databases
LATENCY_LANE_ODB ?= build/lane/orfs/results/ihp-sg13g2/dmc_lane/base/4_cts.odb
LATENCY_TOP_ODB ?= build/top/orfs/results/ihp-sg13g2/iringa_dmc/base/3_place.odb
LATENCY_INTERIM ?= build/latency/interim

latency-interim:
	@mkdir -p $(LATENCY_INTERIM)/netlists
	LATENCY_ODB=$(LATENCY_LANE_ODB) LATENCY_NETLIST=$(LATENCY_INTERIM)/netlists/dmc_lane.v \
	  openroad -threads 1 -no_init -no_splash -exit tests/latency/write_netlist.tcl
	LATENCY_ODB=$(LATENCY_TOP_ODB) LATENCY_NETLIST=$(LATENCY_INTERIM)/netlists/iringa_dmc.v \
	  openroad -threads 1 -no_init -no_splash -exit tests/latency/write_netlist.tcl
	@$(LATENCY_MAKE) latency LATENCY_LANE_NETLIST=$(LATENCY_INTERIM)/netlists/dmc_lane.v \
	  LATENCY_TOP_NETLIST=$(LATENCY_INTERIM)/netlists/iringa_dmc.v LATENCY_OUT=$(LATENCY_INTERIM)
