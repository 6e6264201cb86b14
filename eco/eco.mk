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
