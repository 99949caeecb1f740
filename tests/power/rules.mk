# Idle power and clock gating

POWER_BUILD := build/power
POWER_LANE_RESULTS := build/lane/orfs/results/ihp-sg13g2/dmc_lane/base
POWER_TOP_RESULTS := build/top/orfs/results/ihp-sg13g2/iringa_dmc/base

# Netlists and typical parasitics of both levels
POWER_LANE_NETLIST ?= build/lane_eco/orfs/results/ihp-sg13g2/dmc_lane/eco/6_final.v
POWER_LANE_SPEF ?= build/lane_eco/orfs/results/ihp-sg13g2/dmc_lane/eco/6_final.spef
POWER_TOP_FINAL_RESULTS := build/top/orfs/results/ihp-sg13g2/iringa_dmc/eco
POWER_TOP_NETLIST ?= $(POWER_TOP_FINAL_RESULTS)/6_final.v
POWER_TOP_SPEF ?= $(POWER_TOP_FINAL_RESULTS)/6_final.spef
POWER_BOUND ?= 0.15

# Slow-corner parasitics
# The flow writes one typical SPEF a level, so the slow corner's come from
# sign-off's extraction of the same layouts. The lane's views step runs it, and
# the top's is run here from its ECO database. Set these two along with any
# netlist override, to keep each level's netlist and parasitics of one layout.
POWER_TOP_EXTRACT := $(POWER_BUILD)/extract/iringa_dmc
POWER_LANE_SLOW_SPEF ?= build/lane_eco/extract/parasitics/slow_1p08V_125C.spef
POWER_TOP_SLOW_SPEF ?= $(POWER_TOP_EXTRACT)/parasitics/slow_1p08V_125C.spef

# Corners, the bound judged at the first
POWER_CORNERS := typ_1p20V_25C slow_1p08V_125C
POWER_JUDGED := $(firstword $(POWER_CORNERS))

# Kit views and bench sources
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_LIBERTY := $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_MODELS := $(addprefix $(POWER_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
POWER_DESIGN_FILES = $(shell python3 -c "import glob, json; \
  design = json.load(open('designs/iringa_dmc.json')); \
  print(' '.join(sorted(set(p for f in design['$(1)'] for p in glob.glob(f)))))")
POWER_RTL = $(call POWER_DESIGN_FILES,files)
POWER_BENCH = $(shell python3 -c "import glob, json; \
  bench = json.load(open('designs/iringa_dmc.json'))['bench']; \
  print(' '.join(sorted(set(p for f in bench['files'] + bench['data'] for p in glob.glob(f)))))")
POWER_HARNESS := tests/power/power_tb.sv tests/power/power_main.cpp tests/power/trace.vlt

# One simulator build per level, two threads
POWER_VERILATOR := verilator --cc --exe --build --timing --trace-saif --trace-underscore -j 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -DFUNCTIONAL -DUNIT_DELAY= --top-module power_tb -o power_sim
POWER_CELLS := python3 tests/power/cell_models.py --liberty $(POWER_LIBERTY)

# Sources as described in the report
POWER_SOURCE = $(1)$(if $(findstring /interim/,$(1)), (placement-estimated, interim))

# Copies of the netlists and parasitics
# Every run works on its own copies, because the flow can rewrite a level's
# results while the simulation runs. A copy and its stamp change only when a
# file's content or path changes, so the final netlists replace the interim ones.
POWER_COPY := $(POWER_BUILD)/gate/copy
POWER_LANE_COPY := $(POWER_COPY)/dmc_lane
POWER_TOP_COPY := $(POWER_COPY)/iringa_dmc

define POWER_SNAPSHOT
@mkdir -p $(POWER_COPY)/new.$(4)
@for file in $(1) $(2); do test -f $$file || { echo "power: FAIL, no $(3) $$file"; exit 1; }; done
@cp $(1) $(POWER_COPY)/new.$(4)/dmc_lane.$(4)
@cp $(2) $(POWER_COPY)/new.$(4)/iringa_dmc.$(4)
@(echo $(1) $(2); cd $(POWER_COPY)/new.$(4) && sha256sum dmc_lane.$(4) iringa_dmc.$(4)) > $@.new
@if cmp -s $@.new $@; then rm $@.new $(POWER_COPY)/new.$(4)/*.$(4); \
  else mv $(POWER_COPY)/new.$(4)/*.$(4) $(POWER_COPY)/ && mv $@.new $@ && echo "power: $(3) changed"; fi
endef

.PHONY: power-stamp-force
$(POWER_BUILD)/gate/netlists.sha: power-stamp-force
	$(call POWER_SNAPSHOT,$(POWER_LANE_NETLIST),$(POWER_TOP_NETLIST),netlist,v)

$(POWER_BUILD)/gate/parasitics_typ_1p20V_25C.sha: power-stamp-force
	$(call POWER_SNAPSHOT,$(POWER_LANE_SPEF),$(POWER_TOP_SPEF),typical parasitics,typ_1p20V_25C.spef)

# Refuse slow parasitics older than their level's netlist, since they would be
# another layout's.
$(POWER_BUILD)/gate/parasitics_slow_1p08V_125C.sha: power-stamp-force \
  $(filter $(POWER_TOP_EXTRACT)/%,$(POWER_TOP_SLOW_SPEF))
	@for pair in $(POWER_LANE_NETLIST):$(POWER_LANE_SLOW_SPEF) $(POWER_TOP_NETLIST):$(POWER_TOP_SLOW_SPEF); do \
	  test ! -f $${pair#*:} -o ! $${pair#*:} -ot $${pair%%:*} \
	  || { echo "power: FAIL, slow parasitics $${pair#*:} are older than $${pair%%:*}"; exit 1; }; done
	$(call POWER_SNAPSHOT,$(POWER_LANE_SLOW_SPEF),$(POWER_TOP_SLOW_SPEF),slow parasitics,slow_1p08V_125C.spef)

# Slow parasitics of the top
$(POWER_TOP_EXTRACT)/parasitics/slow_1p08V_125C.spef: $(POWER_TOP_FINAL_RESULTS)/6_final.odb
	@echo "power: sign-off's extraction of $(POWER_TOP_FINAL_RESULTS)"
	@mkdir -p $(POWER_TOP_EXTRACT)
	$(SIGNOFF) run signoff/iringa_dmc.toml -D results=$(POWER_TOP_FINAL_RESULTS) --only parasitics \
	  --out $(POWER_TOP_EXTRACT) -j 2 > $(POWER_BUILD)/extract/iringa_dmc.log 2>&1 \
	  || { tail -5 $(POWER_BUILD)/extract/iringa_dmc.log; rm -f $@; exit 1; }
	test -f $@

# RTL simulator
$(POWER_BUILD)/rtl/obj/power_sim: $(POWER_RTL) $(POWER_BENCH) $(POWER_HARNESS) tests/power/cell_models.py
	@echo "power: building the RTL simulator"
	@mkdir -p $(POWER_BUILD)/rtl
	$(POWER_CELLS) --out $(POWER_BUILD)/rtl/cell_models.v $(POWER_RTL)
	$(POWER_VERILATOR) --Mdir $(POWER_BUILD)/rtl/obj $(POWER_HARNESS) $(POWER_RTL) $(POWER_SRAM_MODELS) \
	  $(POWER_BUILD)/rtl/cell_models.v $(filter %.sv,$(POWER_BENCH)) > $(POWER_BUILD)/rtl/build.log 2>&1 \
	  || { tail -20 $(POWER_BUILD)/rtl/build.log; exit 1; }

# Gate-level simulator on both netlists
$(POWER_BUILD)/gate/obj/power_sim: $(POWER_BUILD)/gate/netlists.sha $(POWER_BENCH) $(POWER_HARNESS) \
  tests/power/cell_models.py
	@echo "power: building the gate-level simulator, about ten minutes"
	$(POWER_CELLS) --out $(POWER_BUILD)/gate/cell_models.v $(POWER_TOP_COPY).v $(POWER_LANE_COPY).v
	rm -rf $(POWER_BUILD)/gate/obj
	$(POWER_VERILATOR) --Mdir $(POWER_BUILD)/gate/obj $(POWER_HARNESS) $(POWER_TOP_COPY).v $(POWER_LANE_COPY).v \
	  $(POWER_SRAM_MODELS) $(POWER_BUILD)/gate/cell_models.v $(filter %.sv,$(POWER_BENCH)) \
	  > $(POWER_BUILD)/gate/build.log 2>&1 || { tail -20 $(POWER_BUILD)/gate/build.log; exit 1; }

# Activity up to each window mark
# A forced_ run is the idle run with every lane's clk_en held high.
POWER_RUN_ARGS = +test=$(patsubst forced_%,%,$(1)) $(if $(filter forced_%,$(1)),+force_clk_en)

define POWER_RUNS
$(POWER_BUILD)/$(1)/%_start.saif: $(POWER_BUILD)/$(1)/obj/power_sim
	@echo "power: $(1) $$* run to the window start"
	timeout 3600 $$< $$(call POWER_RUN_ARGS,$$*) +saif=$$@ +saif_until=start \
	  > $$(basename $$@).log 2>&1 || { tail -5 $$(basename $$@).log; exit 1; }

$(POWER_BUILD)/$(1)/%_end.saif: $(POWER_BUILD)/$(1)/obj/power_sim
	@echo "power: $(1) $$* run through the window to the bench's end"
	timeout 3600 $$< $$(call POWER_RUN_ARGS,$$*) +saif=$$@ +saif_until=end \
	  > $$(basename $$@).log 2>&1 || { tail -5 $$(basename $$@).log; exit 1; }
	grep -E "^(FIGURE .*_(start|end)_ns|WINDOW|BENCH)" $$(basename $$@).log
endef
$(eval $(call POWER_RUNS,rtl))
$(eval $(call POWER_RUNS,gate))

# Window activity
$(POWER_BUILD)/%.activity: $(POWER_BUILD)/%_start.saif $(POWER_BUILD)/%_end.saif tests/power/saif_window.py
	python3 tests/power/saif_window.py --start $(word 1,$^) --end $(word 2,$^) --out $@

# Gating figures and the annotation of every cell pin
$(POWER_BUILD)/gate/%.json: $(POWER_BUILD)/gate/%.activity tests/power/activity.py tests/power/netlist.py
	python3 tests/power/activity.py --liberty $(POWER_LIBERTY) --top-netlist $(POWER_TOP_COPY).v \
	  --lane-netlist $(POWER_LANE_COPY).v --activity $< --tcl $(basename $@).tcl --figures $@

# Power of each window at each corner
define POWER_CORNER
$(POWER_BUILD)/gate/$(1)/%.power: $(POWER_BUILD)/gate/%.json $(POWER_BUILD)/gate/parasitics_$(1).sha \
  tests/power/power.tcl
	@echo "power: OpenSTA on the $$* window at $(1)"
	@mkdir -p $$(@D)
	POWER_CORNER=$(1) POWER_LANE_NETLIST=$(POWER_LANE_COPY).v POWER_TOP_NETLIST=$(POWER_TOP_COPY).v \
	  POWER_LANE_SPEF=$(POWER_LANE_COPY).$(1).spef POWER_TOP_SPEF=$(POWER_TOP_COPY).$(1).spef \
	  POWER_ACTIVITY_TCL=$(POWER_BUILD)/gate/$$*.tcl POWER_REPORT=$$@ \
	  timeout 3600 sta -no_init -exit tests/power/power.tcl > $$(basename $$@).sta.log 2>&1 \
	  || { tail -5 $$(basename $$@).sta.log; exit 1; }
	grep "^power:" $$(basename $$@).sta.log
endef
$(foreach corner,$(POWER_CORNERS),$(eval $(call POWER_CORNER,$(corner))))

POWER_REPORTS = $(foreach corner,$(POWER_CORNERS),$(POWER_BUILD)/gate/$(corner)/$(1).power)

.PRECIOUS: $(POWER_BUILD)/rtl/%_start.saif $(POWER_BUILD)/rtl/%_end.saif $(POWER_BUILD)/gate/%_start.saif \
  $(POWER_BUILD)/gate/%_end.saif $(POWER_BUILD)/%.activity $(POWER_BUILD)/gate/%.json \
  $(call POWER_REPORTS,%)

POWER_CHECK = python3 tests/power/power_check.py --rtl $(POWER_BUILD)/rtl --gate $(POWER_BUILD)/gate \
  --bound $(POWER_BOUND) \
  --lane "$(call POWER_SOURCE,$(POWER_LANE_NETLIST))" --top "$(call POWER_SOURCE,$(POWER_TOP_NETLIST))" \
  --judged $(POWER_JUDGED) \
  --corner "typ_1p20V_25C=$(POWER_BUILD)/gate/typ_1p20V_25C" \
  --parasitics "typ_1p20V_25C=$(call POWER_SOURCE,$(POWER_LANE_SPEF)) and $(call POWER_SOURCE,$(POWER_TOP_SPEF))" \
  --parasitics "slow_1p08V_125C=$(call POWER_SOURCE,$(POWER_LANE_SLOW_SPEF)) and \
  $(call POWER_SOURCE,$(POWER_TOP_SLOW_SPEF))"
POWER_SLOW_CORNER = --corner "slow_1p08V_125C=$(POWER_BUILD)/gate/slow_1p08V_125C"
POWER_INPUTS = $(POWER_BUILD)/rtl/idle.activity $(POWER_BUILD)/rtl/workload.activity \
  $(call POWER_REPORTS,workload) tests/power/power_check.py

# Bad input: the idle window with every lane clk_en held high must fail
.PHONY: power-forced-enable
power-forced-enable: $(POWER_INPUTS) $(call POWER_REPORTS,forced_idle)
	@echo "power: the check must fail on the idle run with every lane clk_en forced high"
	status=0; $(POWER_CHECK) $(POWER_SLOW_CORNER) --idle forced_idle --workload workload \
	  --report $(POWER_BUILD)/forced_enable_report.txt > $(POWER_BUILD)/forced_enable.txt || status=$$?; \
	  grep -E "^(FAIL|info|POWER)" $(POWER_BUILD)/forced_enable.txt; test $$status -eq 1
	grep -q "^FAIL  $(POWER_JUDGED): idle standard-cell power is .* of sustained" $(POWER_BUILD)/forced_enable.txt
	@echo "power: the check failed on the forced enable, as it must"

# Bad input: a slow report with a row that does not parse must fail
POWER_GARBLED := $(POWER_BUILD)/garbled/slow_1p08V_125C
.PHONY: power-garbled-report
power-garbled-report: $(POWER_INPUTS) $(call POWER_REPORTS,idle)
	@echo "power: the check must fail on a slow-corner report that does not parse"
	rm -rf $(POWER_GARBLED) && mkdir -p $(POWER_GARBLED)
	cp $(POWER_BUILD)/gate/slow_1p08V_125C/idle.* $(POWER_BUILD)/gate/slow_1p08V_125C/workload.* $(POWER_GARBLED)/
	sed -i 's/^\(Sequential  *[^ ]*\) [^ ]*/\1 -nan(ind)/' $(POWER_GARBLED)/workload.power
	status=0; $(POWER_CHECK) --corner "slow_1p08V_125C=$(POWER_GARBLED)" --idle idle --workload workload \
	  --report $(POWER_BUILD)/garbled_report.txt > $(POWER_BUILD)/garbled.txt || status=$$?; \
	  grep -E "^(FAIL|info|POWER)" $(POWER_BUILD)/garbled.txt; test $$status -eq 1
	grep -q "^FAIL  slow_1p08V_125C: .*workload.power: unparsed line" $(POWER_BUILD)/garbled.txt
	@echo "power: the check failed on the garbled report, as it must"

# Idle power against the bound
.PHONY: power
.NOTPARALLEL: power power-forced-enable power-garbled-report power-interim
power: power-forced-enable power-garbled-report $(POWER_INPUTS) $(call POWER_REPORTS,idle)
	$(POWER_CHECK) $(POWER_SLOW_CORNER) --idle idle --workload workload --report $(POWER_BUILD)/report.txt

# Interim netlists from the newest databases
# A level without its 6_final.v and 6_final.spef is written from its newest
# database, with parasitics estimated from placement.
POWER_LANE_ODB ?= $(lastword $(wildcard $(POWER_LANE_RESULTS)/3_place.odb $(POWER_LANE_RESULTS)/4_cts.odb))
POWER_TOP_ODB ?= $(lastword $(wildcard $(POWER_TOP_RESULTS)/3_place.odb $(POWER_TOP_RESULTS)/4_cts.odb))
POWER_LANE_FINAL := $(and $(wildcard $(POWER_LANE_NETLIST)),$(wildcard $(POWER_LANE_SPEF)))
POWER_TOP_FINAL := $(and $(wildcard $(POWER_TOP_NETLIST)),$(wildcard $(POWER_TOP_SPEF)))

$(POWER_BUILD)/interim/dmc_lane.v: $(POWER_LANE_ODB) tests/power/interim.tcl
	@mkdir -p $(POWER_BUILD)/interim
	POWER_ODB=$(POWER_LANE_ODB) POWER_NETLIST=$@ POWER_SPEF=$(basename $@).spef \
	  openroad -no_init -exit -threads 2 tests/power/interim.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }
	grep "^interim:" $(basename $@).log

$(POWER_BUILD)/interim/iringa_dmc.v: $(POWER_TOP_ODB) tests/power/interim.tcl
	@mkdir -p $(POWER_BUILD)/interim
	POWER_ODB=$(POWER_TOP_ODB) POWER_NETLIST=$@ POWER_SPEF=$(basename $@).spef \
	  openroad -no_init -exit -threads 2 tests/power/interim.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }
	grep "^interim:" $(basename $@).log

.PHONY: power-interim
power-interim: $(if $(POWER_LANE_FINAL),,$(POWER_BUILD)/interim/dmc_lane.v) \
  $(if $(POWER_TOP_FINAL),,$(POWER_BUILD)/interim/iringa_dmc.v)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power \
	  $(if $(POWER_LANE_FINAL),,POWER_LANE_NETLIST=$(POWER_BUILD)/interim/dmc_lane.v \
	  POWER_LANE_SPEF=$(POWER_BUILD)/interim/dmc_lane.spef POWER_LANE_SLOW_SPEF=$(POWER_BUILD)/interim/dmc_lane.spef) \
	  $(if $(POWER_TOP_FINAL),,POWER_TOP_NETLIST=$(POWER_BUILD)/interim/iringa_dmc.v \
	  POWER_TOP_SPEF=$(POWER_BUILD)/interim/iringa_dmc.spef POWER_TOP_SLOW_SPEF=$(POWER_BUILD)/interim/iringa_dmc.spef)
