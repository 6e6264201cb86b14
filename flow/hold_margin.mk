# HOLD LOSS FROM THE TREE STEP TO ROUTED EXTRACTION
# For a variant whose databases were copied elsewhere, e.g.
#   make hold-margin LAYOUT_VARIANT=t5 HOLD_MARGIN_RESULTS=/var/cache/lanai/holdmargin/t5 \
#     HOLD_MARGIN_LOGS=/var/cache/lanai/holdmargin/t5 HOLD_MARGIN_CPUS=3-4 HOLD_MARGIN_THREADS=2
HOLD_MARGIN_DIR ?= $(LAYOUT_REPORTS)/hold_margin
HOLD_MARGIN_WORK ?= $(LAYOUT_ROOT)/build/holdmargin/$(LAYOUT_VARIANT)
HOLD_MARGIN_FAULT_DIR ?= $(LAYOUT_ROOT)/build/holdmargin/fault/$(LAYOUT_VARIANT)
HOLD_MARGIN_RESULTS ?= $(LAYOUT_RESULTS)
HOLD_MARGIN_LOGS ?= $(LAYOUT_WORK)/logs/asap7/lanai_dbf/$(LAYOUT_VARIANT)
HOLD_MARGIN_SDC ?= $(LAYOUT_ROOT)/constraints/lanai_dbf_func.sdc
HOLD_MARGIN_RCX_RULES ?= $(LAYOUT_PLATFORM)/rcx_patterns.rules
HOLD_MARGIN_CORNER ?= FF
HOLD_MARGIN_CPUS ?= $(LAYOUT_CPUS)
HOLD_MARGIN_THREADS ?= $(LAYOUT_THREADS)
HOLD_MARGIN_TIMEOUT ?= 1800
# The routed ECO's own hold margin, as flow/route_eco.tcl sets it now.
HOLD_MARGIN_ECO ?= $(shell sed -n 's/.*-hold_margin \([0-9.]*\).*/\1/p' $(LAYOUT_ROOT)/flow/route_eco.tcl)
# Endpoints within this many ps above a step's margin count as repaired to it. The proposed
# margin leaves this percentage of them below zero at routed extraction.
HOLD_MARGIN_WINDOW ?= 10
HOLD_MARGIN_SHARE ?= 0.1
# Percentage of the endpoints that may be timed in one session of a pair alone.
HOLD_MARGIN_UNPAIRED ?= 1

# One session a database: name, database, constraints, parasitics. The tree step and global
# route are timed as their steps time them, on the flow's SDC and their own estimates. The router's
# database before the ECO has no SPEF of its own and is extracted here.
HOLD_MARGIN_BEFORE_ECO_SPEF = $(HOLD_MARGIN_WORK)/5_2_route_drt.spef
HOLD_MARGIN_SESSIONS = \
  tree:4_cts.odb:$(HOLD_MARGIN_RESULTS)/4_cts.sdc:placement \
  global_route:5_1_grt.odb:$(HOLD_MARGIN_RESULTS)/5_1_grt.sdc:global_routing \
  before_eco:5_2_route_drt.odb:$(HOLD_MARGIN_SDC):$(HOLD_MARGIN_BEFORE_ECO_SPEF) \
  routed:6_final.odb:$(HOLD_MARGIN_SDC):$(HOLD_MARGIN_RESULTS)/6_final.spef \
  final_placement:6_final.odb:$(HOLD_MARGIN_RESULTS)/6_final.sdc:placement \
  routed_flow:6_final.odb:$(HOLD_MARGIN_RESULTS)/6_final.sdc:$(HOLD_MARGIN_RESULTS)/6_final.spef
HOLD_MARGIN_INPUTS = $(addprefix $(HOLD_MARGIN_RESULTS)/,4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc \
  5_2_route_drt.odb 6_final.odb 6_final.sdc 6_final.spef) \
  $(HOLD_MARGIN_LOGS)/4_1_cts.log $(HOLD_MARGIN_LOGS)/5_1_grt.log $(HOLD_MARGIN_SDC) $(HOLD_MARGIN_RCX_RULES)

HOLD_MARGIN_TOOL = timeout $(HOLD_MARGIN_TIMEOUT) taskset -c $(HOLD_MARGIN_CPUS) \
  $(LAYOUT_ROOT)/tools/layout -threads $(HOLD_MARGIN_THREADS) -exit
HOLD_MARGIN_TABLES = $(PYTHON_EXE) $(LAYOUT_ROOT)/scripts/hold_margin.py \
  --tree-log $(HOLD_MARGIN_LOGS)/4_1_cts.log --global-route-log $(HOLD_MARGIN_LOGS)/5_1_grt.log \
  --eco-margin $(HOLD_MARGIN_ECO) --variant $(LAYOUT_VARIANT) --window $(HOLD_MARGIN_WINDOW) \
  --share $(HOLD_MARGIN_SHARE) --unpaired-limit $(HOLD_MARGIN_UNPAIRED)
HOLD_MARGIN_TABLE_ARGS = --tree $(1)/tree.txt --global-route $(1)/global_route.txt \
  --routed-before-eco $(1)/before_eco.txt --routed $(1)/routed.txt \
  --final-placement $(1)/final_placement.txt --routed-flow $(1)/routed_flow.txt

.PHONY: hold-margin hold-margin-fault

hold-margin:
	@for file in $(HOLD_MARGIN_INPUTS); do \
	  test -r $$file || { echo "FAIL  hold margin: cannot read $$file"; exit 1; }; \
	done
	@test -n "$(HOLD_MARGIN_ECO)" || { echo "FAIL  hold margin: no -hold_margin in flow/route_eco.tcl"; exit 1; }
	mkdir -p $(HOLD_MARGIN_DIR) $(HOLD_MARGIN_WORK)
	rm -f $(HOLD_MARGIN_DIR)/*.log $(HOLD_MARGIN_DIR)/hold_margin.txt \
	  $(HOLD_MARGIN_WORK)/*.txt $(HOLD_MARGIN_WORK)/*.sdc $(HOLD_MARGIN_WORK)/*.spef

	HOLD_MARGIN_DATABASE=$(HOLD_MARGIN_RESULTS)/5_2_route_drt.odb \
	  HOLD_MARGIN_RCX_RULES=$(HOLD_MARGIN_RCX_RULES) HOLD_MARGIN_SPEF=$(HOLD_MARGIN_BEFORE_ECO_SPEF) \
	  $(HOLD_MARGIN_TOOL) $(LAYOUT_ROOT)/flow/hold_margin_extract.tcl > $(HOLD_MARGIN_DIR)/extract.log 2>&1 \
	  || { echo "FAIL  hold margin: extraction failed, see $(HOLD_MARGIN_DIR)/extract.log"; exit 1; }

	for session in $(HOLD_MARGIN_SESSIONS); do \
	  set -- $$(echo $$session | tr : ' '); \
	  LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) HOLD_MARGIN_CORNER=$(HOLD_MARGIN_CORNER) \
	    HOLD_MARGIN_DATABASE=$(HOLD_MARGIN_RESULTS)/$$2 HOLD_MARGIN_SDC=$$3 HOLD_MARGIN_PARASITICS=$$4 \
	    HOLD_MARGIN_OUT=$(HOLD_MARGIN_WORK)/$$1.txt \
	    $(HOLD_MARGIN_TOOL) $(LAYOUT_ROOT)/flow/hold_margin.tcl > $(HOLD_MARGIN_DIR)/$$1.log 2>&1 \
	    || { echo "FAIL  hold margin $$1: session failed, see $(HOLD_MARGIN_DIR)/$$1.log"; exit 1; }; \
	done

	$(HOLD_MARGIN_TABLES) $(call HOLD_MARGIN_TABLE_ARGS,$(HOLD_MARGIN_WORK)) \
	  --out $(HOLD_MARGIN_DIR)/hold_margin.txt

# FAULTS
# Each must end in its own FAIL line: a results folder without its databases, parasitics without
# the net of an output port on a hold path, a routed table with every 50th endpoint left out (2%
# unpaired, above the 1% bound) and a routed table cut short. The last two take the tables of the
# run above.
HOLD_MARGIN_AGAIN = $(MAKE) --no-print-directory -f $(abspath $(firstword $(MAKEFILE_LIST))) hold-margin

hold-margin-fault:
	mkdir -p $(HOLD_MARGIN_FAULT_DIR)/empty $(HOLD_MARGIN_FAULT_DIR)/unpaired $(HOLD_MARGIN_FAULT_DIR)/cut
	if $(HOLD_MARGIN_AGAIN) HOLD_MARGIN_RESULTS=$(HOLD_MARGIN_FAULT_DIR)/empty \
	  HOLD_MARGIN_DIR=$(HOLD_MARGIN_FAULT_DIR)/empty_report HOLD_MARGIN_WORK=$(HOLD_MARGIN_FAULT_DIR)/empty_work \
	  > $(HOLD_MARGIN_FAULT_DIR)/empty.log 2>&1; then \
	  echo "hold-margin passed a results folder without databases"; exit 1; \
	fi
	grep '^FAIL  hold margin: cannot read .*/empty/4_cts.odb' $(HOLD_MARGIN_FAULT_DIR)/empty.log

	mkdir -p $(HOLD_MARGIN_FAULT_DIR)/no_port_net
	for file in 4_cts.odb 4_cts.sdc 5_1_grt.odb 5_1_grt.sdc 5_2_route_drt.odb 6_final.odb 6_final.sdc; do \
	  ln -sf $(HOLD_MARGIN_RESULTS)/$$file $(HOLD_MARGIN_FAULT_DIR)/no_port_net/$$file; \
	done
	awk '/^\*[0-9]+ / && $$2 == "ahb_hrdata[0]" { net = $$1 } \
	  $$1 == "*D_NET" && $$2 == net { skip = 1; dropped++ } \
	  !skip { print } \
	  skip && $$1 == "*END" { skip = 0 } \
	  END { if (!dropped) exit 1 }' $(HOLD_MARGIN_RESULTS)/6_final.spef \
	  > $(HOLD_MARGIN_FAULT_DIR)/no_port_net/6_final.spef
	if $(HOLD_MARGIN_AGAIN) HOLD_MARGIN_RESULTS=$(HOLD_MARGIN_FAULT_DIR)/no_port_net \
	  HOLD_MARGIN_DIR=$(HOLD_MARGIN_FAULT_DIR)/no_port_net_report \
	  HOLD_MARGIN_WORK=$(HOLD_MARGIN_FAULT_DIR)/no_port_net_work > $(HOLD_MARGIN_FAULT_DIR)/no_port_net.log 2>&1; then \
	  echo "hold-margin passed a hold path without parasitics"; exit 1; \
	fi
	rm -rf $(HOLD_MARGIN_FAULT_DIR)/no_port_net $(HOLD_MARGIN_FAULT_DIR)/no_port_net_work
	grep '^FAIL  hold margin routed: session failed' $(HOLD_MARGIN_FAULT_DIR)/no_port_net.log
	grep 'FLW-1108\] hold_margin: the hold path to ahb_hrdata\[0\] passes .*, which has no parasitics' \
	  $(HOLD_MARGIN_FAULT_DIR)/no_port_net_report/routed.log

	for session in tree global_route before_eco final_placement routed_flow; do \
	  ln -sf $(HOLD_MARGIN_WORK)/$$session.txt $(HOLD_MARGIN_FAULT_DIR)/unpaired/$$session.txt; \
	  ln -sf $(HOLD_MARGIN_WORK)/$$session.txt $(HOLD_MARGIN_FAULT_DIR)/cut/$$session.txt; \
	done
	awk '$$1 == "endpoint" && ++endpoints % 50 == 0 { dropped++; next } \
	  $$1 == "end" { $$2 -= dropped } { print }' $(HOLD_MARGIN_WORK)/routed.txt \
	  > $(HOLD_MARGIN_FAULT_DIR)/unpaired/routed.txt
	if $(HOLD_MARGIN_TABLES) $(call HOLD_MARGIN_TABLE_ARGS,$(HOLD_MARGIN_FAULT_DIR)/unpaired) \
	  --out $(HOLD_MARGIN_FAULT_DIR)/unpaired/hold_margin.txt > $(HOLD_MARGIN_FAULT_DIR)/unpaired.log; then \
	  echo "hold_margin.py passed 2% unpaired endpoints"; exit 1; \
	fi
	grep '^FAIL  hold margin: 2.00% of the endpoints of tree step and routed do not pair' \
	  $(HOLD_MARGIN_FAULT_DIR)/unpaired.log

	head -n 100000 $(HOLD_MARGIN_WORK)/routed.txt > $(HOLD_MARGIN_FAULT_DIR)/cut/routed.txt
	if $(HOLD_MARGIN_TABLES) $(call HOLD_MARGIN_TABLE_ARGS,$(HOLD_MARGIN_FAULT_DIR)/cut) \
	  --out $(HOLD_MARGIN_FAULT_DIR)/cut/hold_margin.txt > $(HOLD_MARGIN_FAULT_DIR)/cut.log; then \
	  echo "hold_margin.py passed a table cut short"; exit 1; \
	fi
	grep '^FAIL  hold margin: .*/cut/routed.txt has no end line' $(HOLD_MARGIN_FAULT_DIR)/cut.log
