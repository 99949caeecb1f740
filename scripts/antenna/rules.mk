# Antenna rules on the GDS, in the strict way
# The kit's antenna deck counts a net as protected when a diode or a
# driver's diffusion joins it through any layer, even one above the layer
# being judged. This copy, made at run time from the kit's deck and kept in
# the build, counts each layer's metal (and each via layer's cuts) against
# the gate area unless a diode or diffusion already joins the gate through
# that layer or below, and always judges against the limits without a
# diode (Ant.b and Ant.d, 200 and 20). It reads the whole GDS, the memories'
# and the lanes' own metal and gates included, which check_antennas does not
# see. check_antenna.py judges its report; it must first fail on a memory
# whose address pin has a long bare wire, and pass on the same wire with a
# diode joined at its far end (tests/antenna/bad_input.py).

ANTENNA_DIR ?= build/antenna
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := $(ANTENNA_DIR)/strict.drc
ANTENNA_THREADS ?= 4
PYTHON_EXE ?= python3
ANTENNA_LANE_GDS ?= build/lane_eco/orfs/results/ihp-sg13g2/dmc_lane/eco/6_final.gds
ANTENNA_TOP_GDS ?= build/top/orfs/results/ihp-sg13g2/iringa_dmc/eco/6_final.gds
ANTENNA_BAD_MEMORY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
ANTENNA_CELLS_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds

# The strict copy of the kit's deck
# Three edits: the diode flag that picks the limit with a diode is always 0;
# each layer's ratio is computed with the diodes on the net as far as that
# layer joins it; and a layer whose net already holds more than 0.16 um2 of
# diode (the kit's least diode, Ant.g) adds nothing.
$(ANTENNA_DECK): scripts/antenna/rules.mk $(ANTENNA_KIT_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $(ANTENNA_KIT_DECKS)/antenna.drc > $@.new
	@test $$(diff $(ANTENNA_KIT_DECKS)/antenna.drc $@.new | grep -c '^>') -eq 4 || \
	  { echo "antenna: the kit's deck did not take the four edits"; exit 1; }
	mv $@.new $@

# Run the deck on a GDS and judge its report
# antenna_run NAME GDS TOPCELL
define antenna_run
	@mkdir -p $(ANTENNA_DIR)/$(1)
	rm -f $(ANTENNA_DIR)/$(1)/report.lyrdb $(ANTENNA_DIR)/$(1)/summary.txt
	cd $(ANTENNA_DIR)/$(1) && /usr/bin/time -f "antenna $(1): %e s, %M kB" klayout -b -r $(CURDIR)/$(ANTENNA_DECK) \
	  -rd input=$(abspath $(2)) -rd topcell=$(3) -rd report=$(CURDIR)/$(ANTENNA_DIR)/$(1)/report.lyrdb \
	  -rd threads=$(ANTENNA_THREADS) > run.log 2>&1 || { tail -20 run.log; echo "antenna $(1): the deck did not run"; exit 1; }
	tail -1 $(ANTENNA_DIR)/$(1)/run.log
endef

.PHONY: antenna antenna-bad antenna-lane antenna-top
antenna-bad: $(ANTENNA_DECK)
	@mkdir -p $(ANTENNA_DIR)/bad
	$(PYTHON_EXE) tests/antenna/bad_input.py $(ANTENNA_BAD_MEMORY) $(ANTENNA_CELLS_GDS) $(CURDIR)/$(ANTENNA_DIR)/bad/bad.gds
	$(call antenna_run,bad,$(ANTENNA_DIR)/bad/bad.gds,antenna_bad)
	@echo "antenna: the check must fail on the bad input"
	status=0; python3 scripts/antenna/check_antenna.py $(ANTENNA_DIR)/bad/report.lyrdb --name bad \
	  --out $(ANTENNA_DIR)/bad/summary.txt || status=$$?; test $$status -eq 1
	grep -q "^ANTENNA FAIL bad: 1 nets" $(ANTENNA_DIR)/bad/summary.txt
	grep -q "Ant.b_Metal2 [0-9.]* against 200" $(ANTENNA_DIR)/bad/summary.txt
	@echo "antenna: the check must pass on the same wire with a diode"
	@mkdir -p $(ANTENNA_DIR)/good
	$(PYTHON_EXE) tests/antenna/bad_input.py $(ANTENNA_BAD_MEMORY) $(ANTENNA_CELLS_GDS) $(CURDIR)/$(ANTENNA_DIR)/good/good.gds --diode
	$(call antenna_run,good,$(ANTENNA_DIR)/good/good.gds,antenna_bad)
	python3 scripts/antenna/check_antenna.py $(ANTENNA_DIR)/good/report.lyrdb --name good --out $(ANTENNA_DIR)/good/summary.txt

antenna-lane: antenna-bad
	@test -f $(ANTENNA_LANE_GDS) || { echo "antenna: no $(ANTENNA_LANE_GDS)"; exit 1; }
	$(call antenna_run,dmc_lane,$(ANTENNA_LANE_GDS),dmc_lane)
	python3 scripts/antenna/check_antenna.py $(ANTENNA_DIR)/dmc_lane/report.lyrdb --name dmc_lane \
	  --out $(ANTENNA_DIR)/dmc_lane/summary.txt

antenna-top: antenna-bad
	@test -f $(ANTENNA_TOP_GDS) || { echo "antenna: no $(ANTENNA_TOP_GDS)"; exit 1; }
	$(call antenna_run,iringa_dmc,$(ANTENNA_TOP_GDS),iringa_dmc)
	python3 scripts/antenna/check_antenna.py $(ANTENNA_DIR)/iringa_dmc/report.lyrdb --name iringa_dmc \
	  --out $(ANTENNA_DIR)/iringa_dmc/summary.txt

antenna: antenna-lane antenna-top antenna-reach

# Diodes beside the guarded pins
# Every lane and memory input, and every gate that a lane output drives,
# must have a diode on its net within ANTENNA_REACH_LIMIT um in the final
# database; diode_reach.tcl first fails on the lane's database after its
# clock tree, before any diode was placed.
ANTENNA_REACH_LIMIT ?= 100
ANTENNA_OPENROAD := openroad -threads 1 -no_init -no_splash -exit
ANTENNA_LANE_ODB ?= build/lane_eco/orfs/results/ihp-sg13g2/dmc_lane/eco/6_final.odb
ANTENNA_LANE_BAD_ODB ?= build/lane/orfs/results/ihp-sg13g2/dmc_lane/base/4_cts.odb
ANTENNA_TOP_ODB ?= build/top/orfs/results/ihp-sg13g2/iringa_dmc/eco/6_final.odb
ANTENNA_LANE_MEMORIES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
ANTENNA_TOP_MEMORIES := RM_IHPSG13_2P_512x32_c2_bm_bist

.PHONY: antenna-reach
antenna-reach:
	@mkdir -p $(ANTENNA_DIR)
	@echo "antenna: the reach check must fail on the lane before its diodes"
	status=0; REACH_ODB=$(ANTENNA_LANE_BAD_ODB) REACH_LIMIT=$(ANTENNA_REACH_LIMIT) ANTENNA_BLOCKS= \
	  ANTENNA_INPUT_BLOCKS="$(ANTENNA_LANE_MEMORIES)" $(ANTENNA_OPENROAD) scripts/antenna/diode_reach.tcl \
	  > $(ANTENNA_DIR)/reach_bad.txt 2>&1 || status=$$?; grep "diode reach" $(ANTENNA_DIR)/reach_bad.txt; test $$status -eq 1
	grep -q "^DIODE REACH FAIL$$" $(ANTENNA_DIR)/reach_bad.txt
	REACH_ODB=$(ANTENNA_LANE_ODB) REACH_LIMIT=$(ANTENNA_REACH_LIMIT) ANTENNA_BLOCKS= \
	  ANTENNA_INPUT_BLOCKS="$(ANTENNA_LANE_MEMORIES)" $(ANTENNA_OPENROAD) scripts/antenna/diode_reach.tcl \
	  > $(ANTENNA_DIR)/reach_dmc_lane.txt 2>&1; status=$$?; grep -A40 "diode reach" $(ANTENNA_DIR)/reach_dmc_lane.txt; test $$status -eq 0
	REACH_ODB=$(ANTENNA_TOP_ODB) REACH_LIMIT=$(ANTENNA_REACH_LIMIT) ANTENNA_BLOCKS=dmc_lane \
	  ANTENNA_INPUT_BLOCKS="$(ANTENNA_TOP_MEMORIES)" $(ANTENNA_OPENROAD) scripts/antenna/diode_reach.tcl \
	  > $(ANTENNA_DIR)/reach_iringa_dmc.txt 2>&1; status=$$?; grep -A40 "diode reach" $(ANTENNA_DIR)/reach_iringa_dmc.txt; test $$status -eq 0
