# Lanai-DBF: RTL to placed design, checks and sign-off.
SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

-include flow/synth.mk
-include flow/layout.mk

PYTHON ?= python3

.PHONY: help cases model-test bench signoff-function ci

help:
	@echo "make cases             regenerate tests/cases from the reference model"
	@echo "make model-test        self-tests of the reference model"
	@echo "make bench             every testbench run in Verilator"
	@echo "make signoff-function  signoff lock, design and bench"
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

# SIGN-OFF GROUPS
signoff-function:
	signoff run signoff/lanai_dbf.toml --only lock,design,bench --out build/signoff-function

# CI
ci:
	bash scripts/ci.sh
