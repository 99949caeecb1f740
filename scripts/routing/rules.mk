# Routing probes

# Route 40 nets across a lane and across an SRAM, with each macro's own LEF and with its routing copy
ROUTING_PROBE := build/routing_probe
SRAM_PROBE_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
.PHONY: routing-probe
routing-probe: top-views
	@mkdir -p $(ROUTING_PROBE)
	@for case in own copy; do \
	  PROBE_MACRO=dmc_lane PROBE_LEF=$(TOP_LANE_VIEWS)/dmc_lane.lef PROBE_LAYER=TopMetal1 PROBE_OBS_LAYER=Metal5 \
	    PROBE_CASE=$$case PROBE_DIR=$(ROUTING_PROBE)/lane_$$case \
	    openroad -no_init -exit scripts/routing/layer_above_probe.tcl > $(ROUTING_PROBE)/lane_$$case.log 2>&1 || exit 1; \
	  PROBE_MACRO=RM_IHPSG13_2P_512x32_c2_bm_bist PROBE_LEF=$(SRAM_PROBE_LEF) PROBE_LAYER=Metal5 PROBE_OBS_LAYER=Metal4 \
	    PROBE_CASE=$$case PROBE_DIR=$(ROUTING_PROBE)/sram_$$case \
	    openroad -no_init -exit scripts/routing/layer_above_probe.tcl > $(ROUTING_PROBE)/sram_$$case.log 2>&1 || exit 1; \
	done
	@for log in $(ROUTING_PROBE)/lane_own $(ROUTING_PROBE)/lane_copy $(ROUTING_PROBE)/sram_own $(ROUTING_PROBE)/sram_copy; do \
	  grep -h "^Probe:" $$log.log; grep -h -A9 "Routing resources" $$log.log | grep -E "^(Metal5|TopMetal1) "; \
	  grep -h "Total wirelength" $$log.log; \
	done
