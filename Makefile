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
-include flow/slew.mk
-include flow/count.mk
-include flow/hold_margin.mk
-include flow/power_recover.mk
-include flow/handoff.mk
-include tb/checks.mk
-include eco/eco.mk
-include eco/route.mk

PYTHON ?= /usr/bin/python3

.PHONY: help cases model-test bench signoff-function layout-check-fault layout-check-routed \
  layout-check-routed-fault ci four-state four-state-fault netlist-checks netlist-checks-fault \
  signoff-routed signoff layout-check-spare-fault

help:
	@echo "make cases             regenerate tests/cases from the reference model"
	@echo "make model-test        self-tests of the reference model"
	@echo "make bench             every testbench run in Verilator"
	@echo "make signoff-function  signoff lock, design, bench, mutants and coverage"
	@echo "make synth             synthesized netlist in build/synth"
	@echo "make place             floorplan to detailed placement in build/flow"
	@echo "make layout-final      clock tree, routing, ECO and GDS in build/flow"
	@echo "make signoff           rebuild to GDS, full sign-off and the project's own checks"
	@echo "make handoff           hand-off views of the layout; handoff-check reads them back"
	@echo "make clock-slew        slew at every clock pin at SS, TT and FF in both modes"
	@echo "make standin-edits     stand-in ECO edits, then standin-route, standin-route-fault, standin-frozen"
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

# SCAN SHIFT AND WINDOW LATENCY ON THE LAID-OUT NETLIST
netlist-checks:
	tools/netlist_checks $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_REPORTS)/scan_chains.txt

# Each check must fail on faulty chain lists, a cut chain, a lowered limit and dead strobes.
netlist-checks-fault:
	tools/netlist_checks --fault $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_REPORTS)/scan_chains.txt

# SIGN-OFF GROUPS
signoff-function:
	signoff run signoff/lanai_dbf.toml --only lock,design,bench,mutants,coverage --out build/signoff-function -j 4

# The routed design's macros, grid, routes, antennas and slack, as CI runs them.
signoff-routed:
	signoff run signoff/lanai_dbf.toml --only macros,grid,routing,antenna,slack \
	  --out build/signoff-routed -j 4

# The routed design's constraints and exceptions. Their audit of every path takes about 30
# minutes, the shift mode's now with the flops behind the clock gates, so CI starts it as soon as
# the route stands, beside the rest; four jobs let the two modes' audits run side by side (with
# two they ran one after the other).
signoff-paths:
	signoff run signoff/lanai_dbf.toml --only constrained,sdc,exceptions --out build/signoff-paths -j 4

# FULL SIGN-OFF
# Rebuilds the design from synthesis to GDS, runs the sign-off command in full and then the
# project's own checks and the hand-off views on the same layout. SIGNOFF_ARGS may add --record.
signoff:
	bash scripts/signoff.sh $(SIGNOFF_ARGS)

# FAULTS FOR THE FLOORPLAN CHECK
# The check must fail on a placed design with one macro rotated, on a placed design held to the
# other arrangement of row A, on a design without one spare group, and on a routed design with
# one wire moved into the notch.
OTHER_ARRANGEMENT = $(if $(filter step,$(LAYOUT_ARRANGEMENT)),gap,step)
SPARE_FAULT_DEF ?= $(LAYOUT_RESULTS)/3_place.def

layout-check-fault:
	mkdir -p build/layout-fault
	$(PYTHON) scripts/layout_fault.py $(LAYOUT_RESULTS)/3_place.def build/layout-fault/rotated.def
	if $(MAKE) --no-print-directory layout-check LAYOUT_CHECK_DEF=build/layout-fault/rotated.def; then \
	  echo "check_layout.py passed a rotated macro"; exit 1; \
	fi
	if $(MAKE) --no-print-directory layout-check LAYOUT_ARRANGEMENT=$(OTHER_ARRANGEMENT); then \
	  echo "check_layout.py passed row A in the $(OTHER_ARRANGEMENT) arrangement"; exit 1; \
	fi
	$(MAKE) --no-print-directory layout-check-spare-fault

# The spare items must fail on a design without one group, on one spare cell moved off the site
# grid, and on a spare report that gives no group to the grid.
layout-check-spare-fault:
	mkdir -p build/layout-fault
	$(PYTHON) scripts/layout_fault.py --spares $(LAYOUT_REPORTS)/spare_groups.txt $(SPARE_FAULT_DEF) \
	  build/layout-fault/spare_group.def
	if $(MAKE) --no-print-directory layout-check LAYOUT_CHECK_DEF=build/layout-fault/spare_group.def \
	  > build/layout-fault/spare_group.txt; then \
	  echo "check_layout.py passed a design without a spare group"; exit 1; \
	fi
	grep '^FAIL  spare groups: missing' build/layout-fault/spare_group.txt
	$(PYTHON) scripts/layout_fault.py --spare-shift $(SPARE_FAULT_DEF) build/layout-fault/spare_shift.def
	if $(MAKE) --no-print-directory layout-check LAYOUT_CHECK_DEF=build/layout-fault/spare_shift.def \
	  > build/layout-fault/spare_shift.txt; then \
	  echo "check_layout.py passed a spare cell off the site grid"; exit 1; \
	fi
	grep '^FAIL  spare places: [1-9][0-9]* cells, first \[.[^ ]* off the rows' build/layout-fault/spare_shift.txt
	sed 's/ kind grid / kind input /' $(LAYOUT_REPORTS)/spare_groups.txt > build/layout-fault/spare_kinds.txt
	if $(MAKE) --no-print-directory layout-check LAYOUT_CHECK_DEF=$(SPARE_FAULT_DEF) \
	  LAYOUT_CHECK_SPARES=build/layout-fault/spare_kinds.txt > build/layout-fault/spare_kinds_check.txt; then \
	  echo "check_layout.py passed extra groups in the band west of the inner corner"; exit 1; \
	fi
	grep '^FAIL  spare corner' build/layout-fault/spare_kinds_check.txt

ROUTED_CHAINS = LAYOUT_CHECK_CHAINS=$(LAYOUT_REPORTS)/scan_chains.txt

layout-check-routed:
	$(MAKE) --no-print-directory layout-check LAYOUT_CHECK_DEF=$(LAYOUT_RESULTS)/6_final.def $(ROUTED_CHAINS)

layout-check-routed-fault:
	mkdir -p build/layout-fault
	$(PYTHON) scripts/layout_fault.py --wire $(LAYOUT_RESULTS)/6_final.def build/layout-fault/notch_wire.def
	if $(MAKE) --no-print-directory layout-check LAYOUT_CHECK_DEF=build/layout-fault/notch_wire.def \
	  $(ROUTED_CHAINS); then \
	  echo "check_layout.py passed a wire in the notch"; exit 1; \
	fi

# CI
ci:
	bash scripts/ci.sh
