# Clock gating efficiency

GATING_BUILD ?= build/gating
GATING_ORFS := $(GATING_BUILD)/orfs
GATING_SIM := $(GATING_BUILD)/sim
GATING_LANE_NETLIST := $(GATING_ORFS)/results/ihp-sg13g2/dmc_lane/base/1_2_yosys.v
GATING_TOP_NETLIST := $(GATING_ORFS)/results/ihp-sg13g2/iringa_dmc/base/1_2_yosys.v
GATING_TABLE := doc/gating_table.rst
GATING_CSV := runs/gating.csv
GATING_THREADS ?= 3

# Kit views and sources
GATING_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATING_LIBERTY := $(GATING_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GATING_SRAM_LIB := $(GATING_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
GATING_SRAM_MODELS := $(addprefix $(GATING_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
GATING_FILES = $(shell python3 -c "import glob, json; \
  files = lambda level: set(p for f in json.load(open('designs/' + level + '.json'))['files'] for p in glob.glob(f)); \
  print(' '.join(sorted($(1))))")
GATING_RTL = $(call GATING_FILES,files('iringa_dmc'))
GATING_TOP_RTL = $(call GATING_FILES,files('iringa_dmc') - files('dmc_lane'))
GATING_BENCH = $(shell python3 -c "import glob, json; \
  bench = json.load(open('designs/iringa_dmc.json'))['bench']; \
  print(' '.join(sorted(set(p for f in bench['files'] + bench['data'] for p in glob.glob(f)))))")
GATING_HARNESS := tests/power/power_tb.sv tests/power/power_main.cpp tests/power/trace.vlt

# Commit and content of the RTL
# The record changes only with the RTL or the commit, so an unchanged
# checkout synthesizes nothing again.
.PHONY: gating-rtl-force
$(GATING_BUILD)/rtl.txt: gating-rtl-force
	@mkdir -p $(GATING_BUILD)
	@python3 scripts/gating/rtl_record.py $(GATING_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "gating: RTL $$(head -1 $@)"; fi

# Synthesis of both levels with the flow's own script
# The top reads the lane as a black box made from the lane's port list, so
# that it needs no lane views. The two runs go one after the other to stay
# within the thread budget.
GATING_SYNTH = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile WORK_HOME=$(CURDIR)/$(GATING_ORFS) \
  NUM_CORES=$(GATING_THREADS)

$(GATING_LANE_NETLIST): $(GATING_BUILD)/rtl.txt flow/dmc_lane/config.mk flow/common/synth.tcl
	@echo "gating: synthesizing the lane"
	$(GATING_SYNTH) DESIGN_CONFIG=$(CURDIR)/flow/dmc_lane/config.mk do-yosys-canonicalize do-yosys \
	  > $(GATING_BUILD)/lane_synth.log 2>&1 || { tail -20 $(GATING_BUILD)/lane_synth.log; exit 1; }

$(GATING_BUILD)/stub/dmc_lane.sv: rtl/dmc_lane.sv
	@mkdir -p $(dir $@)
	{ sed -n '1,/^);/p' $<; echo; echo endmodule; } > $@

$(GATING_TOP_NETLIST): $(GATING_BUILD)/rtl.txt $(GATING_BUILD)/stub/dmc_lane.sv flow/iringa_dmc/config.mk \
  flow/common/synth.tcl | $(GATING_LANE_NETLIST)
	@echo "gating: synthesizing the top"
	$(GATING_SYNTH) DESIGN_CONFIG=$(CURDIR)/flow/iringa_dmc/config.mk \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(GATING_TOP_RTL) $(GATING_BUILD)/stub/dmc_lane.sv)" \
	  SYNTH_BLACKBOXES=dmc_lane ADDITIONAL_SLOW_LIBS=$(GATING_SRAM_LIB) \
	  LANE_VIEWS=$(CURDIR)/$(GATING_BUILD)/none ROUTING_VIEWS=$(CURDIR)/$(GATING_BUILD)/none \
	  do-yosys-canonicalize do-yosys > $(GATING_BUILD)/top_synth.log 2>&1 \
	  || { tail -20 $(GATING_BUILD)/top_synth.log; exit 1; }

# Simulation copies and cell models
$(GATING_SIM)/iringa_dmc.v: $(GATING_TOP_NETLIST) $(GATING_LANE_NETLIST) scripts/gating/prepare.py
	@mkdir -p $(GATING_SIM)
	python3 scripts/gating/prepare.py --top $(GATING_TOP_NETLIST) --lane $(GATING_LANE_NETLIST) --out $(GATING_SIM)

$(GATING_SIM)/dmc_lane.v: $(GATING_SIM)/iringa_dmc.v

$(GATING_SIM)/cell_models.v: $(GATING_SIM)/iringa_dmc.v tests/power/cell_models.py
	python3 tests/power/cell_models.py --liberty $(GATING_LIBERTY) --out $@ $(GATING_SIM)/iringa_dmc.v \
	  $(GATING_SIM)/dmc_lane.v

# Gate-level simulator with the project's testbench
$(GATING_SIM)/obj/gating_sim: $(GATING_SIM)/cell_models.v $(GATING_BENCH) $(GATING_HARNESS)
	@echo "gating: building the simulator, about five minutes"
	rm -rf $(GATING_SIM)/obj
	verilator --cc --exe --build --timing --trace-saif --trace-underscore -j $(GATING_THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -DFUNCTIONAL -DUNIT_DELAY= --top-module power_tb \
	  -o gating_sim --Mdir $(GATING_SIM)/obj $(GATING_HARNESS) $(GATING_SIM)/iringa_dmc.v $(GATING_SIM)/dmc_lane.v \
	  $(GATING_SRAM_MODELS) $(GATING_SIM)/cell_models.v $(filter %.sv,$(GATING_BENCH)) \
	  > $(GATING_SIM)/build.log 2>&1 || { tail -20 $(GATING_SIM)/build.log; exit 1; }

# Activity up to each window mark
$(GATING_SIM)/%_start.saif: $(GATING_SIM)/obj/gating_sim
	@echo "gating: $* run to the window start"
	timeout 3600 $< +test=$* +saif=$@ +saif_until=start > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }

$(GATING_SIM)/%_end.saif: $(GATING_SIM)/obj/gating_sim
	@echo "gating: $* run through the window to the bench's end"
	timeout 3600 $< +test=$* +saif=$@ +saif_until=end > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }
	grep -E "^(FIGURE .*_(start|end)_ns|WINDOW|BENCH)" $(basename $@).log

$(GATING_SIM)/%.activity: $(GATING_SIM)/%_start.saif $(GATING_SIM)/%_end.saif tests/power/saif_window.py
	python3 tests/power/saif_window.py --start $(word 1,$^) --end $(word 2,$^) --out $@

# Gates and flip-flops of each window
$(GATING_SIM)/%.json: $(GATING_SIM)/%.activity scripts/gating/gating.py tests/power/netlist.py
	python3 scripts/gating/gating.py --liberty $(GATING_LIBERTY) --top-netlist $(GATING_SIM)/iringa_dmc.v \
	  --lane-netlist $(GATING_SIM)/dmc_lane.v --activity $< --out $@

.PRECIOUS: $(GATING_SIM)/%_start.saif $(GATING_SIM)/%_end.saif $(GATING_SIM)/%.activity $(GATING_SIM)/%.json

GATING_INPUTS = $(GATING_SIM)/idle.json $(GATING_SIM)/workload.json scripts/gating/table.py \
  scripts/gating/candidates.json
GATING_TABLE_RUN = python3 scripts/gating/table.py --idle $(GATING_SIM)/idle --workload $(GATING_SIM)/workload \
  --liberty $(GATING_LIBERTY) --candidates scripts/gating/candidates.json --rtl-record $(GATING_BUILD)/rtl.txt \
  --rtl $(GATING_RTL)

# Bad inputs: a lane without its root gate, and a run without a window
.PHONY: gating-bad-input
gating-bad-input: $(GATING_INPUTS)
	@echo "gating: the figures must fail on a lane netlist whose root gate is missing"
	sed 's/ root_gate (/ root_gate_missing (/' $(GATING_SIM)/dmc_lane.v > $(GATING_BUILD)/bad_lane.v
	status=0; python3 scripts/gating/gating.py --liberty $(GATING_LIBERTY) --top-netlist $(GATING_SIM)/iringa_dmc.v \
	  --lane-netlist $(GATING_BUILD)/bad_lane.v --activity $(GATING_SIM)/workload.activity \
	  --out $(GATING_BUILD)/bad_lane.json > $(GATING_BUILD)/bad_lane.txt 2>&1 || status=$$?; \
	  cat $(GATING_BUILD)/bad_lane.txt; test $$status -eq 1
	grep -q "u_lane0 has no root gate root_gate/gate_cell" $(GATING_BUILD)/bad_lane.txt
	@echo "gating: the table must fail on a bench run that has no measurement window (+test=table)"
	rm -f $(GATING_BUILD)/bad_table.rst $(GATING_BUILD)/bad_table.csv
	timeout 3600 $(GATING_SIM)/obj/gating_sim +test=table +saif=$(GATING_BUILD)/no_window.saif +saif_until=end \
	  > $(GATING_BUILD)/no_window.log 2>&1 || true
	status=0; $(GATING_TABLE_RUN) --workload-log $(GATING_BUILD)/no_window.log --rst $(GATING_BUILD)/bad_table.rst \
	  --csv $(GATING_BUILD)/bad_table.csv > $(GATING_BUILD)/no_window.txt 2>&1 || status=$$?; \
	  tail -1 $(GATING_BUILD)/no_window.txt; test $$status -eq 1
	grep -q "sustained run: no measurement window in $(GATING_BUILD)/no_window.log" $(GATING_BUILD)/no_window.txt
	test ! -e $(GATING_BUILD)/bad_table.rst
	@echo "gating: both bad inputs failed, as they must"

# Table of the idle and sustained figures
.PHONY: gating
gating: gating-bad-input $(GATING_INPUTS)
	$(GATING_TABLE_RUN) --rst $(GATING_TABLE) --csv $(GATING_CSV)
