# HAND-OFF VIEWS
# Every view is made from the final layout of the flow into HANDOFF_DIR, and the checks read them
# back. HANDOFF_DIR=build/handoff-dev serves for trials.
HANDOFF_DIR ?= $(LAYOUT_ROOT)/build/handoff
HANDOFF_DATABASE ?= $(LAYOUT_RESULTS)/6_final.odb
HANDOFF_DEF ?= $(LAYOUT_RESULTS)/6_final.def
HANDOFF_GDS ?= $(LAYOUT_RESULTS)/6_final.gds
HANDOFF_CLONE_LOADS ?= $(LAYOUT_REPORTS)/clone_loads.txt
HANDOFF_CORNERS ?= ss tt ff
HANDOFF_TIMING_CORNERS ?= ss ff
HANDOFF_MODES ?= func shift
HANDOFF_PATHS ?= 3
HANDOFF_THREADS ?= 4
HANDOFF_CPUS ?= $(shell echo $$((15 - $(HANDOFF_THREADS))))-14
HANDOFF_TOOL = taskset -c $(HANDOFF_CPUS) $(LAYOUT_ROOT)/tools/layout -threads $(HANDOFF_THREADS) -exit
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_SDC_FILES := $(addprefix $(LAYOUT_ROOT)/constraints/,lanai_dbf_func.sdc lanai_dbf_shift.sdc \
  lanai_dbf_common.sdc)

# A port path of each clock in each direction is timed through the model and on the block. The
# load is the one that the SDC gives these ports.
HANDOFF_PROBES ?= rec_data[0] core_clk dbk_data[0] core_clk ahb_hwdata[0] fab_clk ahb_hrdata[0] fab_clk
HANDOFF_PROBE_LOAD ?= 10

# Runs a script of the layout tool with its log beside the results; on failure the log's tail
# shows, with a FAIL line for the step.
handoff_run = $(HANDOFF_TOOL) $(LAYOUT_ROOT)/flow/$(1) > $(2) 2>&1 || \
  { tail -n 20 $(2); echo "FAIL  $(3): the layout tool stopped, log $(2)"; exit 1; }

.PHONY: handoff handoff-gds handoff-views handoff-lef handoff-sdc handoff-corners handoff-timing \
  handoff-clones handoff-check handoff-check-lef handoff-check-liberty handoff-check-netlist \
  handoff-check-fault

handoff: handoff-gds handoff-lef handoff-sdc handoff-corners handoff-timing handoff-clones

# GDS
handoff-gds:
	mkdir -p $(HANDOFF_DIR)
	cp -p $(HANDOFF_GDS) $(HANDOFF_DIR)/lanai_dbf.gds

# NETLISTS, ABSTRACT AND OUTLINE
handoff-views:
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DATABASE=$(HANDOFF_DATABASE) \
	  $(call handoff_run,handoff_views.tcl,$(HANDOFF_WORK)/views.log,views)

handoff-lef: handoff-views
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/handoff_lef.py --abstract $(HANDOFF_WORK)/abstract.lef \
	  --outline $(HANDOFF_WORK)/outline.txt --out $(HANDOFF_DIR)/lanai_dbf.lef

# CONSTRAINTS
# The mode SDCs as sign-off reads them, and copies without port drivers for the timing models.
handoff-sdc:
	mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_WORK)
	cp -p $(HANDOFF_SDC_FILES) $(HANDOFF_DIR)/sdc/
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/handoff_sdc.py --out $(HANDOFF_WORK)/sdc $(HANDOFF_SDC_FILES)

# PARASITICS AND TIMING MODELS
# One session a corner, so that no corner's libraries reach another's model.
handoff-corners: handoff-sdc
	for corner in $(HANDOFF_CORNERS); do \
	  LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DATABASE=$(HANDOFF_DATABASE) \
	  HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_WORK)/sdc/lanai_dbf_func.sdc \
	  HANDOFF_PROBES="$(HANDOFF_PROBES)" HANDOFF_PROBE_LOAD=$(HANDOFF_PROBE_LOAD) \
	    $(call handoff_run,handoff_corner.tcl,$(HANDOFF_WORK)/corner_$$corner.log,corner $$corner); \
	done

# TIMING REPORTS
handoff-timing: handoff-corners
	mkdir -p $(HANDOFF_DIR)/timing
	for corner in $(HANDOFF_TIMING_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) HANDOFF_DATABASE=$(HANDOFF_DATABASE) \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_SPEF=$(HANDOFF_DIR)/lanai_dbf_$$corner.spef \
	    HANDOFF_SDC=$(HANDOFF_DIR)/sdc/lanai_dbf_$$mode.sdc HANDOFF_PATHS=$(HANDOFF_PATHS) \
	    HANDOFF_REPORT=$(HANDOFF_DIR)/timing/$${corner}_$$mode.rpt \
	    HANDOFF_SUMMARY=$(HANDOFF_WORK)/$${corner}_$$mode.summary \
	      $(call handoff_run,handoff_timing.tcl,$(HANDOFF_WORK)/timing_$${corner}_$$mode.log,timing $$corner $$mode); \
	  done; \
	done
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/handoff_summary.py --out $(HANDOFF_DIR)/timing/summary.txt \
	  $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(corner)_$(mode).summary))

# CLONES AND STAGES
# The report script of the own sign-off checks measures clone loads and stage slack on the SS
# parasitics of the hand-off.
handoff-clones: handoff-corners
	LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) LAYOUT_CONFIG=$(LAYOUT_ROOT)/flow/config.mk \
	REPORTS_DATABASE=$(HANDOFF_DATABASE) REPORTS_SPEF=$(HANDOFF_DIR)/lanai_dbf_ss.spef \
	REPORTS_SDC=$(LAYOUT_ROOT)/constraints/lanai_dbf_func.sdc REPORTS_CORNER=slow \
	REPORTS_OUT=$(HANDOFF_WORK)/reports_slow.txt \
	  $(call handoff_run,signoff_reports.tcl,$(HANDOFF_WORK)/reports_slow.log,clone and stage report)
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/handoff_clones.py --report $(HANDOFF_WORK)/reports_slow.txt \
	  --clone-loads $(HANDOFF_CLONE_LOADS) --out $(HANDOFF_DIR)/clones_stages.txt

# CHECKS OF THE VIEWS
# Each reads its view back with the layout tool and compares it with the final layout. The
# inputs can be pointed at damaged copies, as handoff-check-fault does.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/check
HANDOFF_CHECK_LEF ?= $(HANDOFF_DIR)/lanai_dbf.lef
HANDOFF_CHECK_LIBERTY ?= $(HANDOFF_DIR)
HANDOFF_CHECK_NETLIST ?= $(HANDOFF_DIR)

handoff-check: handoff-check-lef handoff-check-liberty handoff-check-netlist

handoff-check-lef:
	mkdir -p $(HANDOFF_CHECK_DIR)
	LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) HANDOFF_LEF=$(HANDOFF_CHECK_LEF) HANDOFF_DUMP=$(HANDOFF_CHECK_DIR)/lef.txt \
	  $(call handoff_run,handoff_check_lef.tcl,$(HANDOFF_CHECK_DIR)/lef.log,LEF read $(HANDOFF_CHECK_LEF))
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/handoff_check_lef.py --dump $(HANDOFF_CHECK_DIR)/lef.txt \
	  --def $(HANDOFF_DEF) | tee $(HANDOFF_CHECK_DIR)/lef.check; exit $${PIPESTATUS[0]}

# The model and the block must agree within 3 ps on each probe path.
handoff-check-liberty:
	mkdir -p $(HANDOFF_CHECK_DIR)
	for corner in $(HANDOFF_CORNERS); do \
	  mkdir -p $(HANDOFF_CHECK_DIR)/$$corner; \
	  HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR)/$$corner HANDOFF_LIBERTY=$(HANDOFF_CHECK_LIBERTY)/lanai_dbf_$$corner.lib \
	  HANDOFF_PROBE_FILE=$(HANDOFF_WORK)/probes_$$corner.txt \
	  HANDOFF_DERATE_SDC=$(LAYOUT_ROOT)/constraints/lanai_dbf_common.sdc \
	    $(call handoff_run,handoff_check_liberty.tcl,$(HANDOFF_CHECK_DIR)/$$corner/liberty.log,Liberty read $(HANDOFF_CHECK_LIBERTY)/lanai_dbf_$$corner.lib); \
	  echo "corner $$corner"; \
	  $(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/handoff_check_liberty.py --tolerance-ps 3 \
	    --block $(HANDOFF_WORK)/probes_$$corner.txt --model $(HANDOFF_CHECK_DIR)/$$corner/model_probes.txt \
	    | tee $(HANDOFF_CHECK_DIR)/$$corner/liberty.check; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

handoff-check-netlist:
	mkdir -p $(HANDOFF_CHECK_DIR)
	for netlist in lanai_dbf lanai_dbf_physical; do \
	  LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) HANDOFF_NETLIST=$(HANDOFF_CHECK_NETLIST)/$$netlist.v \
	  HANDOFF_DUMP=$(HANDOFF_CHECK_DIR)/$$netlist.txt \
	    $(call handoff_run,handoff_check_netlist.tcl,$(HANDOFF_CHECK_DIR)/$$netlist.log,netlist read $(HANDOFF_CHECK_NETLIST)/$$netlist.v); \
	done
	$(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/handoff_check_netlist.py --manifest $(HANDOFF_WORK)/netlist_counts.txt \
	  --logic $(HANDOFF_CHECK_DIR)/lanai_dbf.txt --physical $(HANDOFF_CHECK_DIR)/lanai_dbf_physical.txt \
	  --def $(HANDOFF_DEF) | tee $(HANDOFF_CHECK_DIR)/netlist.check; exit $${PIPESTATUS[0]}

# FAULTS
# Each check must fail on a damaged copy of its view: a pin moved to another layer, a missing
# file and an obstruction over the notch in the LEF, an arc 20 ps slower and a cut file in the
# Liberty, an unknown cell and a cut file in the netlist; and the timing summary must fail on a
# report with one hold path at -0.5 ps.
HANDOFF_FAULT_DIR = $(HANDOFF_DIR)/fault
HANDOFF_FAULT = $(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/handoff_fault.py
handoff_expect_fail = ! $(MAKE) --no-print-directory $(1) HANDOFF_CHECK_DIR=$(HANDOFF_FAULT_DIR)/$(2) $(3) \
  > $(HANDOFF_FAULT_DIR)/$(2).log 2>&1 && grep -E '$(4)' $(HANDOFF_FAULT_DIR)/$(2).log

handoff-check-fault:
	mkdir -p $(HANDOFF_FAULT_DIR)/liberty_shift $(HANDOFF_FAULT_DIR)/liberty_cut \
	  $(HANDOFF_FAULT_DIR)/netlist_cell $(HANDOFF_FAULT_DIR)/netlist_cut
	$(HANDOFF_FAULT) lef-layer $(HANDOFF_DIR)/lanai_dbf.lef $(HANDOFF_FAULT_DIR)/layer.lef
	$(call handoff_expect_fail,handoff-check-lef,lef_layer,HANDOFF_CHECK_LEF=$(HANDOFF_FAULT_DIR)/layer.lef,^FAIL  signal pins: 1 differ)
	$(call handoff_expect_fail,handoff-check-lef,lef_missing,HANDOFF_CHECK_LEF=$(HANDOFF_FAULT_DIR)/missing.lef,^FAIL  LEF read \S+/missing.lef: the layout tool stopped)
	$(HANDOFF_FAULT) lef-notch $(HANDOFF_DIR)/lanai_dbf.lef $(HANDOFF_FAULT_DIR)/notch.lef
	$(call handoff_expect_fail,handoff-check-lef,lef_notch,HANDOFF_CHECK_LEF=$(HANDOFF_FAULT_DIR)/notch.lef,^FAIL  obstructions: .*1 in the notch, first \['M3 )
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_FAULT) liberty-shift $(HANDOFF_DIR)/lanai_dbf_$$corner.lib \
	    $(HANDOFF_FAULT_DIR)/liberty_shift/lanai_dbf_$$corner.lib || exit 1; \
	  $(HANDOFF_FAULT) cut $(HANDOFF_DIR)/lanai_dbf_$$corner.lib $(HANDOFF_FAULT_DIR)/liberty_cut/lanai_dbf_$$corner.lib \
	    || exit 1; \
	done
	$(call handoff_expect_fail,handoff-check-liberty,liberty_shift,HANDOFF_CHECK_LIBERTY=$(HANDOFF_FAULT_DIR)/liberty_shift,^FAIL  dbk_data\[0\] max: .*gap -2[0-9]\.)
	$(call handoff_expect_fail,handoff-check-liberty,liberty_cut,HANDOFF_CHECK_LIBERTY=$(HANDOFF_FAULT_DIR)/liberty_cut,^FAIL  Liberty read \S+/liberty_cut/lanai_dbf_ss.lib: the layout tool stopped)
	for netlist in lanai_dbf lanai_dbf_physical; do \
	  $(HANDOFF_FAULT) netlist-cell $(HANDOFF_DIR)/$$netlist.v $(HANDOFF_FAULT_DIR)/netlist_cell/$$netlist.v || exit 1; \
	  $(HANDOFF_FAULT) cut $(HANDOFF_DIR)/$$netlist.v $(HANDOFF_FAULT_DIR)/netlist_cut/$$netlist.v || exit 1; \
	done
	$(call handoff_expect_fail,handoff-check-netlist,netlist_cell,HANDOFF_CHECK_NETLIST=$(HANDOFF_FAULT_DIR)/netlist_cell,^FAIL  netlist read \S+/netlist_cell/lanai_dbf.v: the layout tool stopped)
	grep -q '_MISSING' $(HANDOFF_FAULT_DIR)/netlist_cell.log
	$(call handoff_expect_fail,handoff-check-netlist,netlist_cut,HANDOFF_CHECK_NETLIST=$(HANDOFF_FAULT_DIR)/netlist_cut,^FAIL  netlist read \S+/netlist_cut/lanai_dbf.v: the layout tool stopped)
	$(HANDOFF_FAULT) summary-hold $(HANDOFF_WORK)/ff_func.summary $(HANDOFF_FAULT_DIR)/timing/ff_func.summary
	! $(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/handoff_summary.py --out $(HANDOFF_FAULT_DIR)/timing/summary.txt \
	  $(HANDOFF_FAULT_DIR)/timing/ff_func.summary > $(HANDOFF_FAULT_DIR)/timing.log 2>&1
	grep '^FAIL  hand-off timing: 1 failing endpoints' $(HANDOFF_FAULT_DIR)/timing.log
	@echo "handoff-check-fault: every check failed on its damaged views"
