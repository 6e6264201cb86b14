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
SDC ?= $(LAYOUT_ROOT)/constraints/lanai_dbf_func.sdc

# The platform overwrites DONT_USE_CELLS, so the list is given on make's command line.
# DFFHQx4 has no scan twin.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk \
  WORK_HOME=$(LAYOUT_WORK) FLOW_VARIANT=$(LAYOUT_VARIANT) \
  OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(SDC) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

LAYPNR = taskset -c $(LAYOUT_CPUS) laypnr -threads $(LAYOUT_THREADS) -exit
LAYOUT_CPUS ?= $(shell echo $$((15 - $(LAYOUT_THREADS))))-14

.PHONY: place layout-netlist layout-place layout-reports layout-picture layout-map layout-check \
  early-placed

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

layout-reports:
	cd $(LAYOUT_REPORTS) && LAYOUT_RESULTS=$(LAYOUT_RESULTS) LAYOUT_REPORTS=$(LAYOUT_REPORTS) \
	  LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) \
	  $(LAYPNR) $(LAYOUT_ROOT)/flow/reports.tcl 2>&1 | tee $(LAYOUT_REPORTS)/placement.log
	awk '/^Total/ && /%/ { total = $$NF } END { if (total == "") exit 1; \
	  print "global_route_overflow_tracks", total }' $(LAYOUT_REPORTS)/placement.log \
	  >> $(LAYOUT_REPORTS)/placement_summary.txt

layout-picture:
	cd $(LAYOUT_REPORTS) && QT_QPA_PLATFORM=offscreen LAYOUT_RESULTS=$(LAYOUT_RESULTS) \
	  LAYOUT_REPORTS=$(LAYOUT_REPORTS) LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) \
	  taskset -c $(LAYOUT_CPUS) openroad -threads $(LAYOUT_THREADS) -exit $(LAYOUT_ROOT)/flow/picture.tcl \
	  > $(LAYOUT_REPORTS)/picture.log 2>&1

# Cells by unit, the broadcast registers' reach and a picture with the congested gcells.
LAYOUT_LEFS := $(addprefix $(LAYOUT_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef \
  fakeram_256x128.lef)

layout-map:
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/placement_map.py --def $(LAYOUT_RESULTS)/3_place.def \
	  $(addprefix --lef ,$(LAYOUT_LEFS)) --congestion $(LAYOUT_REPORTS)/placement_congestion.rpt \
	  --out $(LAYOUT_REPORTS)/placement > $(LAYOUT_REPORTS)/placement_map.log

layout-check:
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/check_layout.py \
	  --def $(LAYOUT_RESULTS)/3_place.def --config $(LAYOUT_ROOT)/flow/config.mk \
	  --chains $(LAYOUT_REPORTS)/scan_chains.txt \
	  $(if $(LINE_MACRO_CHANNEL),--setting LINE_MACRO_CHANNEL=$(LINE_MACRO_CHANNEL))

# SIGN-OFF OF THE PLACED DESIGN
# signoff takes a DEF for --early, which reports.tcl writes next to the database.
early-placed:
	signoff run $(LAYOUT_ROOT)/signoff/lanai_dbf.toml --early $(LAYOUT_RESULTS)/3_place.def \
	  --out $(LAYOUT_ROOT)/build/early-placed -j 4
