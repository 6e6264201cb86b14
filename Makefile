# Lanai-DBF: RTL to placed design, checks and sign-off.
SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

# TOOL LOCATIONS
# As installed on the build machine, for shells that do not set them.
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PYTHON_EXE ?= /opt/eda/bin/python3

-include tools/synth.mk
-include flow/layout.mk

PYTHON ?= /usr/bin/python3

.PHONY: help cases model-test bench signoff-function layout-check-fault ci four-state four-state-fault

help:
	@echo "make cases             regenerate tests/cases from the reference model"
	@echo "make model-test        self-tests of the reference model"
	@echo "make bench             every testbench run in Verilator"
	@echo "make signoff-function  signoff lock, design, bench and mutants"
	@echo "make synth             gatesyn netlist in build/synth"
	@echo "make place             floorplan to global placement in build/flow"
	@echo "make ci                what CI runs"

# MODEL AND CASES
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) -m pytest -q model

# SIMULATION
bench:
	bash tb/run.sh

# FOUR-STATE RESET SIMULATION
# No control output may be unknown after a reset, on the RTL and on each netlist given.
FOUR_STATE_NETLISTS ?= build/synth/lanai_dbf.v

four-state:
	tools/four_state $(FOUR_STATE_NETLISTS)

# The check must fail on a copy of the RTL with one ready register left without reset.
four-state-fault:
	tools/four_state --fault

# SIGN-OFF GROUPS
signoff-function:
	signoff run signoff/lanai_dbf.toml --only lock,design,bench,mutants --out build/signoff-function -j 4

# FAULT FOR THE FLOORPLAN CHECK
# The check must fail on a placed design with one macro rotated.
layout-check-fault:
	mkdir -p build/layout-fault
	$(PYTHON) scripts/layout_fault.py $(LAYOUT_RESULTS)/3_place.def build/layout-fault/rotated.def
	if $(PYTHON_EXE) scripts/check_layout.py --def build/layout-fault/rotated.def \
	    --config flow/config.mk --chains $(LAYOUT_REPORTS)/scan_chains.txt; then \
	  echo "check_layout.py passed a rotated macro"; exit 1; \
	fi

# CI
ci:
	bash scripts/ci.sh
