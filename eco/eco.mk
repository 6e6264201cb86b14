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
