# Utilization targets

UTILIZATION_DIR ?= build/utilization
UTILIZATION_TOP_ODB ?= build/top/orfs/results/ihp-sg13g2/iringa_dmc/eco/6_final.odb
UTILIZATION_LANE_ODB ?= build/lane_eco/orfs/results/ihp-sg13g2/dmc_lane/eco/6_final.odb
UTILIZATION_OPENROAD := openroad -threads 1 -no_init -no_splash -exit

.PHONY: utilization-force
$(UTILIZATION_DIR)/%.json: utilization-force
	@mkdir -p $(@D)
	UTILIZATION_LEVEL=$* UTILIZATION_ODB=$(UTILIZATION_$(shell echo $* | tr a-z A-Z)_ODB) UTILIZATION_JSON=$@ \
	  $(UTILIZATION_OPENROAD) scripts/utilization/utilization.tcl

# Check both levels, after the check has failed on an impossible bound
.PHONY: utilization
utilization: $(UTILIZATION_DIR)/lane.json $(UTILIZATION_DIR)/top.json
	@echo "utilization: the check must fail against tests/flat_timing/impossible_utilization.json"
	status=0; python3 scripts/utilization/check_utilization.py \
	  --level lane $(UTILIZATION_DIR)/lane.json tests/flat_timing/impossible_utilization.json \
	  > $(UTILIZATION_DIR)/impossible.txt || status=$$?; cat $(UTILIZATION_DIR)/impossible.txt; test $$status -eq 1
	grep -q "^FAIL lane utilization: [0-9.]*% of the core" $(UTILIZATION_DIR)/impossible.txt
	@echo "utilization: failed as it should on the impossible bound"
	python3 scripts/utilization/check_utilization.py --level lane $(UTILIZATION_DIR)/lane.json flow/dmc_lane/targets.json \
	  --level top $(UTILIZATION_DIR)/top.json flow/iringa_dmc/targets.json | tee $(UTILIZATION_DIR)/utilization.txt

# Utilization of the newest databases
.PHONY: utilization-interim
utilization-interim:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) utilization UTILIZATION_DIR=build/utilization/interim \
	  UTILIZATION_TOP_ODB=$(lastword $(wildcard $(addprefix build/top/orfs/results/ihp-sg13g2/iringa_dmc/base/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb))) \
	  UTILIZATION_LANE_ODB=$(lastword $(wildcard $(addprefix build/lane/orfs/results/ihp-sg13g2/dmc_lane/base/,4_cts.odb 5_route.odb 6_final.odb)))
