# Iringa-DMC build

SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all test model-test bench lane top views signoff clean

all: views

# Flow rules of each level
include flow/dmc_lane/rules.mk
include flow/iringa_dmc/rules.mk

# Reference model
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# Shift table for software
build/shift_table.hex: model/shift_table.py
	@mkdir -p build
	$(PYTHON) -m model.shift_table --hex $@

# Test cases from the model
tests/cases/.generated: tests/gen_cases.py model/dmc_model.py model/shift_table.py
	$(PYTHON) tests/gen_cases.py --out tests/cases
	@touch $@

# Landing test, as CI runs it
test:
	$(PYTHON) scripts/run_tests.py

# Every level to GDS and sign-off
signoff: lane-signoff top-signoff

clean:
	rm -rf build/*
