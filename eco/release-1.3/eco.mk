# RELEASE 1.3 SOURCE
# rtl/ stays frozen, so the release 1.3 change is kept as patches that are applied to a copy of
# the sources in the build folder.
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))

.PHONY: eco-source eco-synth eco-equivalence eco-bench

# The copy is built beside its place and moved there only once every patch has applied, because
# a half-made copy would still hold a design.json that names the frozen files. With no fuzz, a
# patch whose context has moved fails instead of landing near its place.
ECO_STAGING := $(ECO_SOURCE).new

eco-source:
	test -n "$(ECO_PATCHES)"
	rm -rf $(ECO_SOURCE) $(ECO_STAGING)
	mkdir -p $(ECO_STAGING)/tests
	cp -r rtl tb doc design.json $(ECO_STAGING)/
	cp -r tests/cases $(ECO_STAGING)/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_STAGING) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    < $$patch || exit 1; \
	done
	python3 eco/source_design.py $(ECO_STAGING) $(ECO_SOURCE)
	mv $(ECO_STAGING) $(ECO_SOURCE)

# SYNTHESIS AND EQUIVALENCE
# The same rules as make synth and make equivalence, with their own netlist, stages and RTL copy.
ECO_SYNTH_DIRS = SYNTH_DIR=$(ECO_DIR)/synth SYNTH_WORK=$(ECO_DIR)/synth-work
ECO_RTL_FILES = $(shell python3 -c \
  'import json; print(*json.load(open("$(ECO_SOURCE)/design.json"))["files"])')

eco-synth: eco-source
	$(MAKE) --no-print-directory synth $(ECO_SYNTH_DIRS) RTL_FILES="$(ECO_RTL_FILES)"

eco-equivalence:
	$(MAKE) --no-print-directory equivalence $(ECO_SYNTH_DIRS)

# BENCH
# The bench runs from a folder that shows the copy under its path from the repository root, so
# that design.json's paths resolve as they do from the root, and tb/models and tests/cases come
# from the copy.
ECO_BENCH_ROOT := $(ECO_DIR)/bench-root

eco-bench: eco-source
	rm -rf $(ECO_BENCH_ROOT)
	mkdir -p $(ECO_BENCH_ROOT)/build/eco
	ln -s ../source/tb ../source/tests ../source/design.json $(ECO_BENCH_ROOT)/
	ln -s ../../../source $(ECO_BENCH_ROOT)/build/eco/source
	cd $(ECO_BENCH_ROOT) && BENCH_BUILD=$(CURDIR)/$(ECO_DIR)/bench bash tb/run.sh

# METAL-ONLY ECO ON THE RELEASE 1.2 DATABASE
# The change is mapped onto spare cells of the routed base, its hold at FF is read on placement
# estimates before any wire is drawn, and only its nets are routed (eco/route.mk).
ECO_BASE_VARIANT ?= base
ECO_BASE_RESULTS = $(LAYOUT_WORK)/results/asap7/lanai_dbf/$(ECO_BASE_VARIANT)
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_SPARE_PREFIX := $(shell sed -n 's/^export SPARE_PREFIX = //p' flow/config.mk)
ECO_HOLD_ENDPOINTS = u_regs.data_fault$$_DFFE_PP_/D ahb_hrdata[8] ahb_hrdata[9]
ECO_HOLD_INPUTS = ahb_hsize[0] ahb_hsize[1] ahb_hsize[2] ahb_haddr[0] ahb_hwrite
ECO_HOLD_RUN = LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) \
  ECO_LEFS="$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_LEFS)" \
  ECO_HOLD_SDC=$(LAYOUT_ROOT)/constraints/lanai_dbf_func.sdc \
  ECO_HOLD_ENDPOINTS='$(ECO_HOLD_ENDPOINTS)' ECO_HOLD_INPUTS='$(ECO_HOLD_INPUTS)' \
  taskset -c $(ECO_CPUS) $(LAYOUT_ROOT)/tools/layout -threads $(ECO_THREADS) \
  -exit $(LAYOUT_ROOT)/flow/eco_hold.tcl

.PHONY: eco-map eco-layout

eco-map:
	test -n "$(ECO_SPARE_PREFIX)"
	mkdir -p $(ECO_LAYOUT)
	$(PYTHON_EXE) scripts/eco_map.py --def $(ECO_BASE_RESULTS)/6_final.def \
	  --prefix $(ECO_SPARE_PREFIX) --out $(ECO_LAYOUT)/edits.txt --report $(ECO_LAYOUT)/map.txt

# Hold on the base first, then on the patched design before its nets are routed; a negative
# slack at FF stops the ECO.
eco-layout: eco-map
	ECO_HOLD_DEF=$(ECO_BASE_RESULTS)/6_final.def ECO_HOLD_OUT=$(ECO_LAYOUT)/hold_base.txt \
	  $(ECO_HOLD_RUN) > $(ECO_LAYOUT)/hold_base.log 2>&1
	$(MAKE) --no-print-directory eco-route ECO_BASE_DEF=$(ECO_BASE_RESULTS)/6_final.def \
	  ECO_EDITS=$(ECO_LAYOUT)/edits.txt ECO_OUT=$(abspath $(ECO_LAYOUT))/lanai_dbf.def
	ECO_HOLD_DEF=$(ECO_LAYOUT)/lanai_dbf.patched.def ECO_HOLD_OUT=$(ECO_LAYOUT)/hold_patched.txt \
	  $(ECO_HOLD_RUN) > $(ECO_LAYOUT)/hold_patched.log 2>&1
	grep -H '^worst' $(ECO_LAYOUT)/hold_base.txt $(ECO_LAYOUT)/hold_patched.txt
	awk '$$1 == "worst" { exit !($$2 >= 0) }' $(ECO_LAYOUT)/hold_patched.txt

# OWN CHECKS OF THE ECO'S NETLIST
# The four-state run, the scan shift and latency checks and the equivalence proof read the
# ECO's final netlist with the patched benches, and the locked testbench run on it must fail
# exactly as it fails on the patched RTL: on the ID reads and the narrow reads, nothing else.
# A run on the netlist takes minutes where the RTL takes a second, so four run at once.
ECO_NETLIST = $(ECO_LAYOUT)/lanai_dbf.v
ECO_BASE_REPORTS = $(LAYOUT_WORK)/reports/asap7/lanai_dbf/$(ECO_BASE_VARIANT)
ECO_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ECO_CHANGED_KINDS = "ahb read" "ahb case" "ahb response" "ahb error data"

.PHONY: eco-four-state eco-netlist-checks eco-equivalence-final eco-locked-bench

eco-four-state:
	RTL_FILES="$(ECO_RTL_FILES)" FOUR_STATE_BENCH=$(ECO_SOURCE)/tb/four_state_tb.sv \
	  XSTATE_BUILD=$(ECO_DIR)/xstate tools/four_state $(ECO_DIR)/synth/lanai_dbf.v $(ECO_NETLIST)

eco-netlist-checks:
	NETLIST_BUILD=$(ECO_DIR)/scanlat tools/netlist_checks $(ECO_NETLIST) $(ECO_BASE_REPORTS)/scan_chains.txt

eco-equivalence-final:
	$(MAKE) --no-print-directory equivalence-final $(ECO_SYNTH_DIRS) \
	  EQCHECK_FINAL_NETLIST=$(ECO_NETLIST) EQCHECK_FINAL_GOLDEN=$(ECO_DIR)/synth/lanai_dbf.v \
	  EQCHECK_FINAL_CLONES=$(ECO_BASE_REPORTS)/clone_loads.txt EQCHECK_FINAL_DIR=$(ECO_DIR)/eqcheck-final

eco-locked-bench:
	rm -rf $(ECO_DIR)/locked-rtl $(ECO_DIR)/locked-netlist $(ECO_DIR)/cells
	mkdir -p $(ECO_DIR)/cells
	-RTL_FILES="$(ECO_RTL_FILES)" BENCH_BUILD=$(ECO_DIR)/locked-rtl bash tb/run.sh
	python3 tb/netlist_checks.py cells $(ECO_KIT) tb/models $(ECO_DIR)/cells > $(ECO_DIR)/cells/files.txt
	-RTL_FILES="rtl/lanai_pkg.sv $(ECO_DIR)/cells/cells_L.v $(ECO_DIR)/cells/cells_SL.v \
	  $$(tr '\n' ' ' < $(ECO_DIR)/cells/files.txt) $(ECO_NETLIST)" BENCH_BUILD=$(ECO_DIR)/locked-netlist \
	  BENCH_PARALLEL=4 BENCH_TIMEOUT=3600 bash tb/run.sh
	python3 scripts/compare_bench.py --expected $(ECO_DIR)/locked-rtl --actual $(ECO_DIR)/locked-netlist \
	  --kinds $(ECO_CHANGED_KINDS)

# HAND-OFF VIEWS OF RELEASE 1.3
ECO_HANDOFF_DIR ?= $(LAYOUT_ROOT)/build/handoff-1.3
ECO_HANDOFF = HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_DATABASE=$(abspath $(ECO_LAYOUT))/lanai_dbf.odb \
  HANDOFF_DEF=$(abspath $(ECO_LAYOUT))/lanai_dbf.def HANDOFF_GDS=$(abspath $(ECO_LAYOUT))/lanai_dbf.gds \
  HANDOFF_CLONE_LOADS=$(ECO_BASE_REPORTS)/clone_loads.txt

.PHONY: eco-database eco-handoff eco-handoff-check

eco-database:
	ECO_STEP=properties ECO_BASE_DB=$(ECO_BASE_RESULTS)/6_final.odb \
	  ECO_PROPERTIES=$(abspath $(ECO_LAYOUT))/properties.tcl \
	  $(call eco_run,eco_odb.tcl,$(ECO_LAYOUT)/properties.log,properties)
	ECO_STEP=database ECO_LEFS="$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_LEFS)" \
	  ECO_DEF=$(ECO_LAYOUT)/lanai_dbf.def ECO_DB=$(ECO_LAYOUT)/lanai_dbf.odb \
	  ECO_PROPERTIES=$(abspath $(ECO_LAYOUT))/properties.tcl \
	  $(call eco_run,eco_odb.tcl,$(ECO_LAYOUT)/database.log,database)

eco-handoff: eco-database
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)

eco-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF)
