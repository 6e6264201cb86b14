LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_THREADS ?= 6
LAYOUT_VARIANT ?= base
LAYOUT_WORK := $(LAYOUT_ROOT)/build/flow
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/lanai_dbf/$(LAYOUT_VARIANT)
LAYOUT_REPORTS := $(LAYOUT_WORK)/reports/asap7/lanai_dbf/$(LAYOUT_VARIANT)
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7

# NETLIST AND CONSTRAINTS
# Either may be given on the command line, e.g. a netlist of the stand-in RTL.
NETLIST ?= $(LAYOUT_ROOT)/build/synth/lanai_dbf.v
SDC ?= $(LAYOUT_ROOT)/constraints/lanai_dbf_flow.sdc

# The platform overwrites DONT_USE_CELLS, so the list is given on make's command line.
# DFFHQx4 has no scan twin.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk \
  WORK_HOME=$(LAYOUT_WORK) FLOW_VARIANT=$(LAYOUT_VARIANT) \
  OPENROAD_EXE=$(LAYOUT_ROOT)/tools/layout NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(SDC) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

LAYOUT_TOOL = taskset -c $(LAYOUT_CPUS) $(LAYOUT_ROOT)/tools/layout -threads $(LAYOUT_THREADS) -exit
LAYOUT_CPUS ?= $(shell echo $$((15 - $(LAYOUT_THREADS))))-14

.PHONY: place layout-netlist layout-place layout-reports layout-picture layout-map layout-check \
  early-placed layout-cts layout-route layout-final signoff-reports signoff-reports-fault \
  layout-picture-routed gated-hold gated-hold-fault layout-ports spare-budget spare-map

place: layout-place layout-reports layout-picture layout-map layout-check

# The netlist and SDC are copied in as the flow's synthesis results. make -o keeps the
# flow from rebuilding them, so a changed input removes 1_synth.odb by hand.
layout-netlist:
	mkdir -p $(LAYOUT_RESULTS)
	if ! cmp -s $(NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v || ! cmp -s $(SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc; then \
	  rm -f $(LAYOUT_RESULTS)/1_synth.odb $(LAYOUT_RESULTS)/1_synth.sdc; \
	  cp -p $(NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v; \
	  cp -p $(SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc; \
	fi
	cp -p $(filter-out $(SDC),$(wildcard $(dir $(SDC))*.sdc)) $(LAYOUT_RESULTS)/

layout-place: layout-netlist
	taskset -c $(LAYOUT_CPUS) $(ORFS) place

# CLOCK TREE, ROUTING AND FINAL VIEWS
layout-cts: layout-place
	taskset -c $(LAYOUT_CPUS) $(ORFS) cts

layout-route: layout-cts
	taskset -c $(LAYOUT_CPUS) $(ORFS) route

layout-final: layout-route
	taskset -c $(LAYOUT_CPUS) $(ORFS) finish

layout-reports:
	cd $(LAYOUT_REPORTS) && LAYOUT_RESULTS=$(LAYOUT_RESULTS) LAYOUT_REPORTS=$(LAYOUT_REPORTS) \
	  LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) \
	  $(LAYOUT_TOOL) $(LAYOUT_ROOT)/flow/reports.tcl 2>&1 | tee $(LAYOUT_REPORTS)/placement.log
	awk '/^Total/ && /%/ { total = $$NF } END { if (total == "") exit 1; \
	  print "global_route_overflow_tracks", total }' $(LAYOUT_REPORTS)/placement.log \
	  >> $(LAYOUT_REPORTS)/placement_summary.txt

PICTURE_RUN = QT_QPA_PLATFORM=offscreen LAYOUT_RESULTS=$(LAYOUT_RESULTS) LAYOUT_REPORTS=$(LAYOUT_REPORTS) \
  LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) \
  taskset -c $(LAYOUT_CPUS) openroad -threads $(LAYOUT_THREADS) -exit $(LAYOUT_ROOT)/flow/picture.tcl

layout-picture:
	cd $(LAYOUT_REPORTS) && $(PICTURE_RUN) > $(LAYOUT_REPORTS)/picture.log 2>&1

layout-picture-routed:
	cd $(LAYOUT_REPORTS) && PICTURE_ROUTED=1 $(PICTURE_RUN) > $(LAYOUT_REPORTS)/picture_routed.log 2>&1

# Worst setup slack at SS by port group and each side's pin-to-cell reach, after placement.
layout-ports:
	cd $(LAYOUT_REPORTS) && LAYOUT_RESULTS=$(LAYOUT_RESULTS) LAYOUT_REPORTS=$(LAYOUT_REPORTS) \
	  LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) \
	  $(LAYOUT_TOOL) $(LAYOUT_ROOT)/flow/ports.tcl > $(LAYOUT_REPORTS)/placement_ports.log 2>&1
	cat $(LAYOUT_REPORTS)/placement_ports.txt

# Cells by unit, the broadcast registers' reach and a picture with the congested gcells.
LAYOUT_LEFS := $(addprefix $(LAYOUT_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef \
  fakeram_256x128.lef)

layout-map:
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/placement_map.py --def $(LAYOUT_RESULTS)/3_place.def \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) --congestion $(LAYOUT_REPORTS)/placement_congestion.rpt \
	  --out $(LAYOUT_REPORTS)/placement > $(LAYOUT_REPORTS)/placement_map.log

# SPARE MAP
# The spare groups of a DEF as runs/spares.png and runs/spares.rst, with the run's placement and
# final figures and, given SPARE_MAP_BASELINE, those of a variant built with LAYOUT_SPARES=0.
SPARE_MAP_DEF ?= $(LAYOUT_RESULTS)/6_final.def
SPARE_MAP_BASELINE ?=
SPARE_MAP_BASELINE_REPORTS = $(LAYOUT_WORK)/reports/asap7/lanai_dbf/$(SPARE_MAP_BASELINE)

spare-map:
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/spare_map.py --def $(SPARE_MAP_DEF) \
	  --config $(LAYOUT_ROOT)/flow/config.mk --spares $(LAYOUT_REPORTS)/spare_groups.txt \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) --run "variant $(LAYOUT_VARIANT) ($(notdir $(SPARE_MAP_DEF)))" \
	  --summary $(LAYOUT_REPORTS)/placement_summary.txt --finish $(LAYOUT_REPORTS)/6_finish.rpt \
	  $(if $(SPARE_MAP_BASELINE),--baseline $(SPARE_MAP_BASELINE_REPORTS)/placement_summary.txt \
	    --baseline-finish $(SPARE_MAP_BASELINE_REPORTS)/6_finish.rpt --baseline-run "variant $(SPARE_MAP_BASELINE)") \
	  --png $(LAYOUT_ROOT)/runs/spares.png --rst $(LAYOUT_ROOT)/runs/spares.rst

# The same check serves the placed and the routed DEF, and the faulty copies of each.
# The tree step stitches the chains again, so a placed DEF is checked against the placed order
# and a routed one against scan_chains.txt.
LAYOUT_CHECK_DEF ?= $(LAYOUT_RESULTS)/3_place.def
LAYOUT_CHECK_CHAINS ?= $(LAYOUT_REPORTS)/scan_chains_place.txt
LAYOUT_CHECK_SPARES ?= $(LAYOUT_REPORTS)/spare_groups.txt

layout-check:
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/check_layout.py \
	  --def $(LAYOUT_CHECK_DEF) --config $(LAYOUT_ROOT)/flow/config.mk \
	  --chains $(LAYOUT_CHECK_CHAINS) --spares $(LAYOUT_CHECK_SPARES) \
	  $(if $(LINE_MACRO_CHANNEL),--setting LINE_MACRO_CHANNEL=$(LINE_MACRO_CHANNEL)) \
	  $(if $(LAYOUT_ARRANGEMENT),--setting LAYOUT_ARRANGEMENT=$(LAYOUT_ARRANGEMENT))

# OWN SIGN-OFF REPORTS
# SLVT share, clone loads and reach, pipeline stage balance and the clock arrival at the port
# registers, from one timing session per corner on the routed design, then the checker over
# both reports.
REPORTS_DATABASE ?= $(LAYOUT_RESULTS)/6_final.odb
REPORTS_SPEF ?= $(LAYOUT_RESULTS)/6_final.spef
REPORTS_DIR ?= $(LAYOUT_REPORTS)/signoff_reports
REPORTS_CHECK = $(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/check_reports.py \
  --slow $(REPORTS_DIR)/slow.txt --fast $(REPORTS_DIR)/fast.txt

signoff-reports:
	mkdir -p $(REPORTS_DIR)
	for corner in slow fast; do \
	  LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) LAYOUT_CONFIG=$(LAYOUT_ROOT)/flow/config.mk \
	  REPORTS_DATABASE=$(REPORTS_DATABASE) REPORTS_SPEF=$(REPORTS_SPEF) \
	  REPORTS_SDC=$(LAYOUT_ROOT)/constraints/lanai_dbf_func.sdc REPORTS_CORNER=$$corner \
	  REPORTS_OUT=$(REPORTS_DIR)/$$corner.txt \
	  taskset -c $(LAYOUT_CPUS) $(LAYOUT_ROOT)/tools/layout -threads $(LAYOUT_THREADS) \
	    -exit $(LAYOUT_ROOT)/flow/signoff_reports.tcl > $(REPORTS_DIR)/$$corner.log 2>&1 || exit 1; \
	done
	$(REPORTS_CHECK) | tee $(REPORTS_DIR)/check.txt; exit $${PIPESTATUS[0]}

# Each item must fail on a limit lowered under the design's figure or on a doctored report.
signoff-reports-fault:
	mkdir -p $(REPORTS_DIR)/fault
	$(REPORTS_CHECK) --slvt-share 0.01 | grep '^FAIL  SLVT share'
	$(REPORTS_CHECK) --max-loads 1 | grep '^FAIL  broadcast loads'
	sed -E '0,/^broadcast (\S+) clone ([0-9]+) .*/s//broadcast \1 clone \2 copy0=1 copy1=1/' \
	  $(REPORTS_DIR)/slow.txt > $(REPORTS_DIR)/fault/reach.txt
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/check_reports.py --slow $(REPORTS_DIR)/fault/reach.txt \
	  --fast $(REPORTS_DIR)/fast.txt | grep -E '^INFO  clone \S+ reaches 2 copies: copy0=1 copy1=1$$'
	$(REPORTS_CHECK) --stage-spread 0 | grep '^FAIL  stage balance'
	grep -v '^stage sum_stage4 ' $(REPORTS_DIR)/slow.txt > $(REPORTS_DIR)/fault/stage.txt
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/check_reports.py --slow $(REPORTS_DIR)/fault/stage.txt \
	  --fast $(REPORTS_DIR)/fast.txt | grep "^FAIL  stage balance: missing \['sum_stage4'\]"
	$(REPORTS_CHECK) --arrival-ps 0 | grep '^FAIL  port registers slow core_clk'
	$(REPORTS_CHECK) --arrival-ps 0 | grep '^FAIL  port registers fast fab_clk'
	sed -E 's/^gates ([0-9]+) [0-9]+ \S+$$/gates \1 1 -5.0/' $(REPORTS_DIR)/slow.txt > $(REPORTS_DIR)/fault/gates.txt
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/check_reports.py --slow $(REPORTS_DIR)/fault/gates.txt \
	  --fast $(REPORTS_DIR)/fast.txt | grep -E '^FAIL  gate enables: [0-9]+ clock gates, 1 enables failing setup, worst -5.0 ps$$'
	head -n 100 $(REPORTS_DIR)/fast.txt > $(REPORTS_DIR)/fault/cut.txt
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/check_reports.py --slow $(REPORTS_DIR)/slow.txt \
	  --fast $(REPORTS_DIR)/fault/cut.txt | grep '^FAIL  fast report'

# SPARE BUDGET
# Worst setup slack of each spare region, the wire cost of an x1 gate and the spare flop's timing
# at SS on a routed design, which set the spares' reach.
SPARE_BUDGET_DIR ?= $(LAYOUT_REPORTS)

spare-budget:
	mkdir -p $(SPARE_BUDGET_DIR)
	LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) LAYOUT_CONFIG=$(LAYOUT_ROOT)/flow/config.mk \
	  REPORTS_DATABASE=$(REPORTS_DATABASE) REPORTS_SPEF=$(REPORTS_SPEF) \
	  REPORTS_SDC=$(LAYOUT_ROOT)/constraints/lanai_dbf_func.sdc \
	  REPORTS_OUT=$(SPARE_BUDGET_DIR)/spare_budget.txt \
	  $(LAYOUT_TOOL) $(LAYOUT_ROOT)/flow/spare_budget.tcl > $(SPARE_BUDGET_DIR)/spare_budget.log 2>&1
	cat $(SPARE_BUDGET_DIR)/spare_budget.txt

# SHIFT HOLD BEHIND CLOCK GATES
# Hold and setup at FF on the scan inputs of the flops behind every clock gate: in the layout
# tool on its database, under the flow's and the shift constraints, and in the open timer on the
# final netlist under the shift constraints, which it cannot read together with the flow's. Each
# run passes only with exit 0 and its own PASS line.
GATED_HOLD_DIR ?= $(LAYOUT_REPORTS)/gated_hold
GATED_HOLD_TIMEOUT ?= 1800
GATED_HOLD_RUN = LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) REPORTS_SPEF=$(REPORTS_SPEF)
GATED_HOLD_LAYOUT = timeout $(GATED_HOLD_TIMEOUT) taskset -c $(LAYOUT_CPUS) $(LAYOUT_ROOT)/tools/layout \
  -threads $(LAYOUT_THREADS) -exit $(LAYOUT_ROOT)/flow/gated_hold.tcl
GATED_HOLD_OPEN = timeout $(GATED_HOLD_TIMEOUT) taskset -c $(LAYOUT_CPUS) sta -no_splash \
  -threads $(LAYOUT_THREADS) -exit $(LAYOUT_ROOT)/flow/gated_hold.tcl

gated-hold:
	mkdir -p $(GATED_HOLD_DIR)
	rm -f $(GATED_HOLD_DIR)/flow.txt $(GATED_HOLD_DIR)/shift.txt $(GATED_HOLD_DIR)/open_shift.txt
	status=0; \
	for mode in flow shift; do \
	  $(GATED_HOLD_RUN) REPORTS_DESIGN=$(REPORTS_DATABASE) REPORTS_OUT=$(GATED_HOLD_DIR)/$$mode.txt \
	    REPORTS_SDC=$(LAYOUT_ROOT)/constraints/lanai_dbf_$$mode.sdc \
	    $(GATED_HOLD_LAYOUT) > $(GATED_HOLD_DIR)/$$mode.log 2>&1 || status=1; \
	done; \
	$(GATED_HOLD_RUN) REPORTS_DESIGN=$(LAYOUT_RESULTS)/6_final.v REPORTS_OUT=$(GATED_HOLD_DIR)/open_shift.txt \
	  REPORTS_SDC=$(LAYOUT_ROOT)/constraints/lanai_dbf_shift.sdc \
	  $(GATED_HOLD_OPEN) > $(GATED_HOLD_DIR)/open_shift.log 2>&1 || status=1; \
	for run in flow shift open_shift; do \
	  report=$(GATED_HOLD_DIR)/$$run.txt; \
	  if grep -q '^PASS gated hold' $$report 2>/dev/null; then \
	    grep -H '^scan_inputs\|^timed\|^untimed \|^failing\|^worst_hold\|^PASS' $$report; \
	  elif grep -q '^FAIL gated hold' $$report 2>/dev/null; then \
	    grep -H '^untimed\|^failing\|^worst_hold\|^FAIL' $$report; status=1; \
	  else \
	    echo "FAIL gated hold $$run: no verdict, see $(GATED_HOLD_DIR)/$$run.log"; \
	    tail -n 3 $(GATED_HOLD_DIR)/$$run.log; status=1; \
	  fi; \
	done; \
	exit $$status

# FAULTS FOR THE GATED HOLD CHECK
# The shift constraints with scan_en held at its port, as they were written first, leave the open
# timer no clock behind any gate and must fail on untimed scan inputs. A constraint that matches
# nothing must stop the check.
GATED_HOLD_FAULT_DIR ?= $(GATED_HOLD_DIR)/fault
GATED_HOLD_FAULT_RUN = $(GATED_HOLD_RUN) REPORTS_DESIGN=$(LAYOUT_RESULTS)/6_final.v

gated-hold-fault:
	mkdir -p $(GATED_HOLD_FAULT_DIR)
	rm -f $(GATED_HOLD_FAULT_DIR)/*.txt
	printf '%s\n' "source $(LAYOUT_ROOT)/constraints/lanai_dbf_shift.sdc" \
	  'set_case_analysis 1 [get_ports scan_en]' > $(GATED_HOLD_FAULT_DIR)/held_port.sdc
	if $(GATED_HOLD_FAULT_RUN) REPORTS_SDC=$(GATED_HOLD_FAULT_DIR)/held_port.sdc \
	  REPORTS_OUT=$(GATED_HOLD_FAULT_DIR)/held_port.txt $(GATED_HOLD_OPEN) \
	  > $(GATED_HOLD_FAULT_DIR)/held_port.log 2>&1; then \
	  echo "gated_hold.tcl passed the shift constraints with scan_en held at its port"; exit 1; \
	fi
	grep -E '^FAIL gated hold: [1-9][0-9]* of [1-9][0-9]* scan inputs untimed' \
	  $(GATED_HOLD_FAULT_DIR)/held_port.txt
	printf '%s\n' "source $(LAYOUT_ROOT)/constraints/lanai_dbf_shift.sdc" \
	  'set_false_path -to [get_pins no_such_cell/SI]' > $(GATED_HOLD_FAULT_DIR)/no_match.sdc
	if $(GATED_HOLD_FAULT_RUN) REPORTS_SDC=$(GATED_HOLD_FAULT_DIR)/no_match.sdc \
	  REPORTS_OUT=$(GATED_HOLD_FAULT_DIR)/no_match.txt $(GATED_HOLD_OPEN) \
	  > $(GATED_HOLD_FAULT_DIR)/no_match.log 2>&1; then \
	  echo "gated_hold.tcl passed a constraint that matches nothing"; exit 1; \
	fi
	grep 'FLW-972 gated_hold: .*no_match.sdc gives warnings: .*no_such_cell/SI' \
	  $(GATED_HOLD_FAULT_DIR)/no_match.log

# SIGN-OFF OF THE PLACED DESIGN
# signoff takes a DEF for --early, which reports.tcl writes next to the database.
early-placed:
	signoff run $(LAYOUT_ROOT)/signoff/lanai_dbf.toml --early $(LAYOUT_RESULTS)/3_place.def \
	  --out $(LAYOUT_ROOT)/build/early-placed -j 4
