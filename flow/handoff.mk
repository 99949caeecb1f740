# Hand-off views of both levels

HANDOFF := build/handoff
HANDOFF_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib)

.PHONY: views handoff-lane handoff-top

views: handoff-lane handoff-top

# Lane: layout, abstract, timing views, netlist, parasitics, constraints,
# port budgets and pin order, all after its ECO round
handoff-lane: $(LANE_ECO)/stamps/views.done
	@mkdir -p $(HANDOFF)/dmc_lane
	cp $(LANE_ECO_RESULTS)/6_final.gds $(HANDOFF)/dmc_lane/dmc_lane.gds
	cp $(LANE_ECO_VIEWS)/dmc_lane.lef $(LANE_ECO_VIEWS)/dmc_lane_*.lib $(HANDOFF)/dmc_lane/
	$(PYTHON) scripts/handoff/pin_order.py --lef $(HANDOFF)/dmc_lane/dmc_lane.lef --macro dmc_lane \
	  --out $(HANDOFF)/dmc_lane/dmc_lane_pin_order.csv
	@echo "handoff: the pin order must fail on scripts/handoff/bad_pins.lef"
	@mkdir -p $(HANDOFF)/checks
	status=0; $(PYTHON) scripts/handoff/pin_order.py --lef scripts/handoff/bad_pins.lef --macro dmc_lane \
	  --out $(HANDOFF)/checks/bad_pin_order.csv > $(HANDOFF)/checks/bad_pin_order.txt || status=$$?; \
	  cat $(HANDOFF)/checks/bad_pin_order.txt; test $$status -eq 1
	grep -q "^pin order: FAIL ref_valid: touches no edge" $(HANDOFF)/checks/bad_pin_order.txt
	grep -q "^pin order: FAIL clk_en: touches the south and west edges" $(HANDOFF)/checks/bad_pin_order.txt
	grep -q "^pin order: FAIL dbg_probe: belongs to none of the port groups" $(HANDOFF)/checks/bad_pin_order.txt
	test ! -e $(HANDOFF)/checks/bad_pin_order.csv
	NETLIST_ODB=$(LANE_ECO_RESULTS)/6_final.odb NETLIST_FILE=$(HANDOFF)/dmc_lane/dmc_lane.v \
	  openroad -no_init -no_splash -exit scripts/flat_timing/write_netlist.tcl
	for spef in $(LANE_ECO_EXTRACT)/parasitics/*.spef; do \
	  cp $$spef $(HANDOFF)/dmc_lane/dmc_lane_$$(basename $$spef); done
	cp constraints/dmc_lane_func.sdc constraints/dmc_lane_shift.sdc constraints/dmc_lane_common.tcl $(HANDOFF)/dmc_lane/
	PORTS_ODB=$(LANE_ECO_RESULTS)/6_final.odb PORTS_LIBS="$(HANDOFF_LIBS)" PORTS_SDC=constraints/dmc_lane_func.sdc \
	  PORTS_CSV=$(HANDOFF)/dmc_lane/dmc_lane_ports.csv PORTS_CLOCKS="core_clk" \
	  openroad -no_init -no_splash -exit scripts/handoff/partition_ports.tcl
	@echo "handoff: dmc_lane in $(HANDOFF)/dmc_lane"

# Top: the same views after its ECO round, from its own extraction
TOP_EXTRACT := $(TOP_BUILD)/extract
TOP_HANDOFF_VIEWS := $(TOP_BUILD)/views
handoff-top: $(TOP_STAMPS)/eco.done
	@mkdir -p $(HANDOFF)/iringa_dmc
	$(SIGNOFF) run signoff/iringa_dmc.toml --only parasitics --out $(TOP_EXTRACT)
	for corner in slow typ fast; do \
	  spef=$$(ls $(TOP_EXTRACT)/parasitics/$${corner}_*.spef 2>/dev/null); \
	  test -f "$$spef" || { echo "top: no $$corner parasitics"; exit 1; }; \
	  $(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views_cts.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEW_CORNERS="slow typ fast" VIEWS_STEM=6_final VIEWS_DIR=$(CURDIR)/$(TOP_HANDOFF_VIEWS) \
	    VIEWS_OPEN_LAYER=TopMetal2 VIEWS_SPEF=$(CURDIR)/$$spef || exit 1; \
	  cp $$spef $(HANDOFF)/iringa_dmc/iringa_dmc_$$(basename $$spef); \
	done
	cp $(TOP_ECO_RESULTS)/6_final.gds $(HANDOFF)/iringa_dmc/iringa_dmc.gds
	cp $(TOP_HANDOFF_VIEWS)/iringa_dmc.lef $(TOP_HANDOFF_VIEWS)/iringa_dmc_*.lib $(HANDOFF)/iringa_dmc/
	NETLIST_ODB=$(TOP_ECO_RESULTS)/6_final.odb NETLIST_FILE=$(HANDOFF)/iringa_dmc/iringa_dmc.v \
	  openroad -no_init -no_splash -exit scripts/flat_timing/write_netlist.tcl
	cp constraints/iringa_dmc_func.sdc constraints/iringa_dmc_shift.sdc constraints/iringa_dmc_common.tcl \
	  $(HANDOFF)/iringa_dmc/
	PORTS_ODB=$(TOP_ECO_RESULTS)/6_final.odb PORTS_LIBS="$(HANDOFF_LIBS) $(TOP_LANE_VIEWS)/dmc_lane_slow.lib" \
	  PORTS_SDC=constraints/iringa_dmc_func.sdc PORTS_CSV=$(HANDOFF)/iringa_dmc/iringa_dmc_ports.csv \
	  PORTS_CLOCKS="core_clk hclk core_rst_n test_mode" openroad -no_init -no_splash -exit scripts/handoff/partition_ports.tcl
	@echo "handoff: iringa_dmc in $(HANDOFF)/iringa_dmc"
