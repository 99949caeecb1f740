# Wire RC correlation

RC_LANE_RESULTS ?= build/lane/orfs/results/ihp-sg13g2/dmc_lane/base
RC_LANE_ODB ?= $(RC_LANE_RESULTS)/6_final.odb
RC_DIR ?= build/rc_correlation
RC_LANE_EXTRACT ?= $(RC_DIR)/dmc_lane/extract
RC_LANE_SPEF = $(RC_LANE_EXTRACT)/parasitics/$(1).spef
RC_JOBS ?= 3
RC_ESTIMATE ?=
RC_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
RC_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
RC_LANE_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
RC_LANE_LIBS = $(RC_CELL_LIB)/sg13g2_stdcell_$(1).lib $(foreach macro,$(RC_LANE_SRAMS),$(RC_SRAM_LIB)/$(macro)_$(2).lib)
RC_LANE_CORNERS := \
  --corner slow $(call RC_LANE_SPEF,slow_1p08V_125C) $(call RC_LANE_LIBS,slow_1p08V_125C,slow_1p08V_125C) \
  --corner typ $(call RC_LANE_SPEF,typ_1p20V_25C) $(call RC_LANE_LIBS,typ_1p20V_25C,typ_1p20V_25C) \
  --corner fast $(call RC_LANE_SPEF,fast_1p32V_m40C) $(call RC_LANE_LIBS,fast_1p32V_m40C,fast_1p32V_m55C)

# Per-corner RC from the kit's rules
.PHONY: layer-rc layer-rc-check
layer-rc:
	$(PYTHON) flow/common/layer_rc.py

layer-rc-check:
	$(PYTHON) flow/common/layer_rc.py --check

# Sign-off's extraction of the same database
$(call RC_LANE_SPEF,slow_1p08V_125C): $(RC_LANE_ODB)
	$(SIGNOFF) run signoff/dmc_lane.toml -D results=$(RC_LANE_RESULTS) --only parasitics --out $(RC_LANE_EXTRACT) -j $(RC_JOBS)

# Estimates against sign-off on the lane
# RC_ESTIMATE=--placement estimates from placement instead of the guides.
.PHONY: rc-correlation-lane
rc-correlation-lane: $(call RC_LANE_SPEF,slow_1p08V_125C) flow/common/layer_rc.tcl
	$(PYTHON) scripts/rc_correlation/correlate.py --odb $(RC_LANE_ODB) --sdc constraints/dmc_lane_func.sdc \
	  --var SIGNOFF_MODE=func --jobs $(RC_JOBS) --out $(RC_DIR)/dmc_lane $(RC_ESTIMATE) $(RC_LANE_CORNERS)

# Layer values against the lane's extraction
.PHONY: rc-fit-lane
rc-fit-lane: $(call RC_LANE_SPEF,slow_1p08V_125C) flow/common/layer_rc.tcl
	@mkdir -p $(RC_DIR)/dmc_lane
	RC_ODB=$(RC_LANE_ODB) RC_OUT=$(RC_DIR)/dmc_lane/lengths.csv \
	  openroad -threads 1 -no_init -no_splash -exit scripts/rc_correlation/layer_lengths.tcl
	for corner in slow_1p08V_125C:slow typ_1p20V_25C:typ fast_1p32V_m40C:fast; do \
	  $(PYTHON) scripts/rc_correlation/fit_layers.py --lengths $(RC_DIR)/dmc_lane/lengths.csv \
	    --spef $(RC_LANE_EXTRACT)/parasitics/$${corner%%:*}.spef --corner $${corner##*:} || exit 1; \
	done

# Own tests, bad inputs among them
.PHONY: rc-correlation-test
rc-correlation-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider scripts/rc_correlation
