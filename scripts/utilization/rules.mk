# Utilization targets

UTILIZATION_DIR ?= build/utilization
UTILIZATION_TOP_ODB ?= build/top/orfs/results/ihp-sg13g2/iringa_dmc/eco/6_final.odb
UTILIZATION_LANE_ODB ?= build/lane_eco/orfs/results/ihp-sg13g2/dmc_lane/eco/6_final.odb
UTILIZATION_TOP_START ?= build/top/orfs/results/ihp-sg13g2/iringa_dmc/base
UTILIZATION_LANE_START ?= build/lane/orfs/results/ihp-sg13g2/dmc_lane/base
UTILIZATION_OPENROAD := openroad -threads 1 -no_init -no_splash -exit
UTILIZATION_LEVEL_NAME = $(shell echo $* | tr a-z A-Z)

# Starting figure of a level
# Cells come from the synthesis database less ABC's buffers, the core from
# the floorplan database.
.PHONY: utilization-force
$(UTILIZATION_DIR)/%_start.json: utilization-force
	@mkdir -p $(@D)
	UTILIZATION_LEVEL=$* UTILIZATION_SYNTH_ODB=$(UTILIZATION_$(UTILIZATION_LEVEL_NAME)_START)/1_synth.odb \
	  UTILIZATION_FLOORPLAN_ODB=$(UTILIZATION_$(UTILIZATION_LEVEL_NAME)_START)/2_floorplan.odb UTILIZATION_JSON=$@ \
	  $(UTILIZATION_OPENROAD) scripts/utilization/start.tcl

# Final figure and regions of a level
$(UTILIZATION_DIR)/%.json: utilization-force
	@mkdir -p $(@D)
	UTILIZATION_LEVEL=$* UTILIZATION_ODB=$(UTILIZATION_$(UTILIZATION_LEVEL_NAME)_ODB) UTILIZATION_JSON=$@ \
	  $(UTILIZATION_OPENROAD) scripts/utilization/utilization.tcl

# Check both levels, after each part has failed on its bad input
UTILIZATION_LANE_FACTS := $(UTILIZATION_DIR)/lane_start.json $(UTILIZATION_DIR)/lane.json
UTILIZATION_TOP_FACTS := $(UTILIZATION_DIR)/top_start.json $(UTILIZATION_DIR)/top.json

.PHONY: utilization
utilization: $(UTILIZATION_LANE_FACTS) $(UTILIZATION_TOP_FACTS)
	@echo "utilization: the start part must fail against tests/utilization/start_off_target.json"
	status=0; python3 scripts/utilization/check_utilization.py \
	  --level lane $(UTILIZATION_LANE_FACTS) tests/utilization/start_off_target.json \
	  > $(UTILIZATION_DIR)/start_off_target.txt || status=$$?; cat $(UTILIZATION_DIR)/start_off_target.txt; test $$status -eq 1
	grep -q "^FAIL lane start: [0-9.]*% of the core" $(UTILIZATION_DIR)/start_off_target.txt
	@echo "utilization: the final part must fail against tests/utilization/final_out_of_bounds.json"
	status=0; python3 scripts/utilization/check_utilization.py \
	  --level lane $(UTILIZATION_LANE_FACTS) tests/utilization/final_out_of_bounds.json \
	  > $(UTILIZATION_DIR)/final_out_of_bounds.txt || status=$$?; cat $(UTILIZATION_DIR)/final_out_of_bounds.txt; \
	  test $$status -eq 1
	grep -q "^FAIL lane final: [0-9.]*% of the core" $(UTILIZATION_DIR)/final_out_of_bounds.txt
	@echo "utilization: both parts failed as they should on their bad inputs"
	set -o pipefail; python3 scripts/utilization/check_utilization.py \
	  --level lane $(UTILIZATION_LANE_FACTS) flow/dmc_lane/targets.json \
	  --level top $(UTILIZATION_TOP_FACTS) flow/iringa_dmc/targets.json \
	  --summary $(UTILIZATION_DIR)/utilization.json | tee $(UTILIZATION_DIR)/utilization.txt

# Utilization of the newest databases
.PHONY: utilization-interim
utilization-interim:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) utilization UTILIZATION_DIR=$(UTILIZATION_DIR)/interim \
	  UTILIZATION_TOP_ODB=$(lastword $(wildcard $(addprefix build/top/orfs/results/ihp-sg13g2/iringa_dmc/base/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb))) \
	  UTILIZATION_LANE_ODB=$(lastword $(wildcard $(addprefix build/lane/orfs/results/ihp-sg13g2/dmc_lane/base/,4_cts.odb 5_route.odb 6_final.odb)))
