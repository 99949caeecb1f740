# Scan shift simulation

LANE_NETLIST ?= build/lane_eco/orfs/results/ihp-sg13g2/dmc_lane/eco/6_final.v
TOP_NETLIST ?= build/top/orfs/results/ihp-sg13g2/iringa_dmc/eco/6_final.v
SCAN_BUILD := build/scan
SCAN_CELLS := $(SCAN_BUILD)/lane/cells.v $(SCAN_BUILD)/lane/sram_stubs.v

.PHONY: scan scan-lane scan-top scan-lane-broken scan-interim

scan: scan-lane scan-top

scan-lane:
	tests/scan/run_scan.sh lane $(SCAN_BUILD)/lane $(LANE_NETLIST)

scan-top:
	tests/scan/run_scan.sh top $(SCAN_BUILD)/top $(LANE_NETLIST) $(TOP_NETLIST)

# Check on a cut chain
# The lane's chain 1 is tied high halfway along. The run must fail on that
# chain alone, in the trace and in the simulation.
SCAN_BROKEN := $(SCAN_BUILD)/lane_broken

scan-lane-broken: scan-lane
	@mkdir -p $(SCAN_BROKEN)
	python3 tests/scan/break_chain.py --netlist $(LANE_NETLIST) --cells $(SCAN_CELLS) --chain 1 \
	  --out $(SCAN_BROKEN)/dmc_lane.v
	status=0; tests/scan/run_scan.sh lane $(SCAN_BROKEN) $(SCAN_BROKEN)/dmc_lane.v || status=$$?; \
	  test $$status -eq 1
	grep -q '^scan_out\[0\] .* PASS ' $(SCAN_BROKEN)/summary.txt
	grep -q '^scan_out\[1\] .* FAIL ' $(SCAN_BROKEN)/summary.txt
	grep -q '^scan chain 1: .* FAIL$$' $(SCAN_BROKEN)/simulation.log
	grep -q '^SCAN FAIL$$' $(SCAN_BROKEN)/summary.txt
	@echo "scan: the check failed on the cut chain 1 and passed chain 0"

# Interim netlists
# Written from each level's latest stage until the final netlists exist, for
# example make scan LANE_NETLIST=build/scan/dmc_lane_interim.v TOP_NETLIST=build/scan/iringa_dmc_interim.v
SCAN_STAGES := 3_place 4_cts 5_route
SCAN_LANE_ODB ?= $(lastword $(wildcard $(SCAN_STAGES:%=build/lane/orfs/results/ihp-sg13g2/dmc_lane/base/%.odb)))
SCAN_TOP_ODB ?= $(lastword $(wildcard $(SCAN_STAGES:%=build/top/orfs/results/ihp-sg13g2/iringa_dmc/base/%.odb)))

scan-interim:
	@mkdir -p $(SCAN_BUILD)
	SCAN_ODB=$(SCAN_LANE_ODB) SCAN_NETLIST=$(SCAN_BUILD)/dmc_lane_interim.v \
	  openroad -threads 2 -no_init -no_splash -exit tests/scan/write_netlist.tcl
	SCAN_ODB=$(SCAN_TOP_ODB) SCAN_NETLIST=$(SCAN_BUILD)/iringa_dmc_interim.v \
	  openroad -threads 2 -no_init -no_splash -exit tests/scan/write_netlist.tcl
