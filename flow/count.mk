# CLOCK TREE, HOLD BUFFERS AND POWER SPLIT OF A ROUTED LAYOUT
# Every input is named on the command line for another layout, e.g.
#   make count LAYOUT_VARIANT=r19 POWER_TSV=.../power/instances.tsv POWER_REPORT=.../report.json
COUNT_DIR ?= $(LAYOUT_REPORTS)/count
COUNT_FAULT_DIR ?= $(LAYOUT_ROOT)/build/count/fault/$(LAYOUT_VARIANT)
COUNT_LOGS ?= $(LAYOUT_WORK)/logs/asap7/lanai_dbf/$(LAYOUT_VARIANT)
COUNT_DATABASE ?= $(LAYOUT_RESULTS)/6_final.odb
COUNT_SPEF ?= $(LAYOUT_RESULTS)/6_final.spef
COUNT_SDC ?= $(LAYOUT_ROOT)/constraints/lanai_dbf_func.sdc
COUNT_CLOCKS ?= core_clk fab_clk
COUNT_CPUS ?= $(LAYOUT_CPUS)
COUNT_THREADS ?= $(LAYOUT_THREADS)
COUNT_TIMEOUT ?= 1800
COUNT_HOLD_PATTERN ?= hold*
COUNT_SPARE_PREFIX ?= $(shell awk '$$1 == "export" && $$2 == "SPARE_PREFIX" { print $$4 }' $(LAYOUT_ROOT)/flow/config.mk)
POWER_TSV ?=
POWER_REPORT ?=

# Stage databases in flow order, and the log of each stage whose repair inserts hold buffers.
# The routed ECO writes its log under the route step.
COUNT_STAGES ?= 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route_drt 6_final
COUNT_STAGE_LOGS ?= 3_5_place_dp=3_5_place_dp.log 4_1_cts=4_1_cts.log 5_1_grt=5_1_grt.log \
  6_final=5_2_route.log

COUNT_SESSION = LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) COUNT_SPARE_PREFIX=$(COUNT_SPARE_PREFIX) \
  COUNT_HOLD_PATTERN='$(COUNT_HOLD_PATTERN)' COUNT_CLOCKS='$(COUNT_CLOCKS)' \
  timeout $(COUNT_TIMEOUT) taskset -c $(COUNT_CPUS) $(LAYOUT_ROOT)/tools/layout -threads $(COUNT_THREADS) -exit
COUNT_TREE = COUNT_SDC=$(COUNT_SDC) $(COUNT_SESSION) $(LAYOUT_ROOT)/flow/tree_count.tcl
COUNT_CENSUS = $(COUNT_SESSION) $(LAYOUT_ROOT)/flow/cell_census.tcl
COUNT_PYTHON = $(PYTHON_EXE) $(LAYOUT_ROOT)/scripts

.PHONY: count tree-count hold-count power-split tree-count-fault hold-count-fault power-split-fault

# The split reads what the other two write, so the three run in this order under -j too.
.NOTPARALLEL: count
count: tree-count hold-count power-split

# CLOCK TREES
# One timing session a corner, since a session with several corners mixes their delays.
tree-count:
	mkdir -p $(COUNT_DIR)
	rm -f $(COUNT_DIR)/tree*
	for corner in SS FF; do \
	  COUNT_CORNER=$$corner COUNT_DATABASE=$(COUNT_DATABASE) COUNT_SPEF=$(COUNT_SPEF) \
	    COUNT_OUT=$(COUNT_DIR)/tree_$$corner.txt $(COUNT_TREE) > $(COUNT_DIR)/tree_$$corner.log 2>&1 \
	    || { echo "FAIL  tree count $$corner: session failed, see $(COUNT_DIR)/tree_$$corner.log"; exit 1; }; \
	done
	$(COUNT_PYTHON)/tree_count.py --slow $(COUNT_DIR)/tree_SS.txt --fast $(COUNT_DIR)/tree_FF.txt \
	  --out $(COUNT_DIR)/tree.txt

# HOLD BUFFERS
# The census of the final database gives every cell's kind and each hold buffer's loads. The
# stage databases give only their hold buffers, which tell the step that inserted each one.
hold-count:
	@test -n "$(POWER_TSV)" || { echo "FAIL  hold count: no POWER_TSV given"; exit 1; }
	mkdir -p $(COUNT_DIR)
	rm -f $(COUNT_DIR)/census* $(COUNT_DIR)/holds*
	COUNT_DATABASE=$(COUNT_DATABASE) COUNT_OUT=$(COUNT_DIR)/census.txt $(COUNT_CENSUS) \
	  > $(COUNT_DIR)/census.log 2>&1 \
	  || { echo "FAIL  hold count: census failed, see $(COUNT_DIR)/census.log"; exit 1; }
	for stage in $(COUNT_STAGES); do \
	  COUNT_HOLDS_ONLY=1 COUNT_DATABASE=$(dir $(COUNT_DATABASE))$$stage.odb \
	    COUNT_OUT=$(COUNT_DIR)/holds_$$stage.txt $(COUNT_CENSUS) > $(COUNT_DIR)/holds_$$stage.log 2>&1 \
	    || { echo "FAIL  hold count $$stage: census failed, see $(COUNT_DIR)/holds_$$stage.log"; exit 1; }; \
	done
	$(COUNT_PYTHON)/hold_count.py --census $(COUNT_DIR)/census.txt --power $(POWER_TSV) \
	  $(foreach stage,$(COUNT_STAGES),--stage $(stage)=$(COUNT_DIR)/holds_$(stage).txt) \
	  $(foreach pair,$(COUNT_STAGE_LOGS),--log $(firstword $(subst =, ,$(pair)))=$(COUNT_LOGS)/$(lastword $(subst =, ,$(pair)))) \
	  --out $(COUNT_DIR)/holds.txt

# POWER SPLIT
# Takes the census and the SS tree table of the two targets above.
power-split:
	@test -n "$(POWER_TSV)" -a -n "$(POWER_REPORT)" || { echo "FAIL  power split: no POWER_TSV or POWER_REPORT given"; exit 1; }
	$(COUNT_PYTHON)/power_split.py --census $(COUNT_DIR)/census.txt --tree $(COUNT_DIR)/tree_SS.txt \
	  --power $(POWER_TSV) --report $(POWER_REPORT) --out $(COUNT_DIR)/power.txt

# FAULTS
# Each must end in its own FAIL line: a database without core_clk's net (which takes the port
# along), parasitics without core_clk's root net (its pins unread), a table cut short and a pin
# without an arrival.
tree-count-fault:
	mkdir -p $(COUNT_FAULT_DIR)
	COUNT_DATABASE=$(COUNT_DATABASE) FAULT_CLOCK=core_clk FAULT_DATABASE=$(COUNT_FAULT_DIR)/no_clock_net.odb \
	  taskset -c $(COUNT_CPUS) $(LAYOUT_ROOT)/tools/layout -threads $(COUNT_THREADS) \
	  -exit $(LAYOUT_ROOT)/flow/tree_count_fault.tcl > $(COUNT_FAULT_DIR)/no_clock_net_db.log 2>&1
	if $(MAKE) --no-print-directory tree-count COUNT_DATABASE=$(COUNT_FAULT_DIR)/no_clock_net.odb \
	  COUNT_DIR=$(COUNT_FAULT_DIR)/no_clock_net > $(COUNT_FAULT_DIR)/no_clock_net.log 2>&1; then \
	  echo "tree-count passed a database without core_clk's net"; exit 1; \
	fi
	rm -f $(COUNT_FAULT_DIR)/no_clock_net.odb
	grep '^FAIL  tree count SS: session failed' $(COUNT_FAULT_DIR)/no_clock_net.log
	grep 'tree_count: no port core_clk in the database' $(COUNT_FAULT_DIR)/no_clock_net/tree_SS.log
	awk '/^\*[0-9]+ / && $$2 == "core_clk" { net = $$1 } \
	  $$1 == "*D_NET" && $$2 == net { skip = 1; dropped++ } \
	  !skip { print } \
	  skip && $$1 == "*END" { skip = 0 } \
	  END { if (!dropped) exit 1 }' $(COUNT_SPEF) > $(COUNT_FAULT_DIR)/no_root_net.spef
	if $(MAKE) --no-print-directory tree-count COUNT_SPEF=$(COUNT_FAULT_DIR)/no_root_net.spef \
	  COUNT_DIR=$(COUNT_FAULT_DIR)/no_root_net > $(COUNT_FAULT_DIR)/no_root_net.log 2>&1; then \
	  echo "tree-count passed a clock net without parasitics"; exit 1; \
	fi
	rm -f $(COUNT_FAULT_DIR)/no_root_net.spef
	grep '^FAIL  tree count SS: session failed' $(COUNT_FAULT_DIR)/no_root_net.log
	grep -E '^FAIL tree_count SS: [1-9][0-9]* pins unread' $(COUNT_FAULT_DIR)/no_root_net/tree_SS.log
	grep -E '^unread core_clk \S+ no_parasitics$$' $(COUNT_FAULT_DIR)/no_root_net/tree_SS.txt
	head -n 1000 $(COUNT_DIR)/tree_FF.txt > $(COUNT_FAULT_DIR)/cut.txt
	if $(COUNT_PYTHON)/tree_count.py --slow $(COUNT_DIR)/tree_SS.txt --fast $(COUNT_FAULT_DIR)/cut.txt \
	  --out $(COUNT_FAULT_DIR)/cut_tree.txt > $(COUNT_FAULT_DIR)/cut.log; then \
	  echo "tree_count.py passed a table cut short"; exit 1; \
	fi
	grep '^FAIL  tree count: .* has no end line' $(COUNT_FAULT_DIR)/cut.log
	awk '!done && $$1 == "sink" { $$NF = "no_arrival"; done = 1 } { print }' $(COUNT_DIR)/tree_SS.txt \
	  > $(COUNT_FAULT_DIR)/no_arrival.txt
	if $(COUNT_PYTHON)/tree_count.py --slow $(COUNT_FAULT_DIR)/no_arrival.txt --fast $(COUNT_DIR)/tree_FF.txt \
	  --out $(COUNT_FAULT_DIR)/no_arrival_tree.txt > $(COUNT_FAULT_DIR)/no_arrival.log; then \
	  echo "tree_count.py passed a sink without an arrival"; exit 1; \
	fi
	grep '^FAIL  tree count: SS: 1 pins without an arrival' $(COUNT_FAULT_DIR)/no_arrival.log

# A census line cut short, a hold buffer missing from the power table, and a log line about hold
# buffers that is not the repair's count.
HOLD_COUNT_FAULT = $(COUNT_PYTHON)/hold_count.py --power $(POWER_TSV) --out $(COUNT_FAULT_DIR)/holds.txt

hold-count-fault:
	@test -n "$(POWER_TSV)" || { echo "FAIL  hold count fault: no POWER_TSV given"; exit 1; }
	mkdir -p $(COUNT_FAULT_DIR)
	awk '!done && $$5 == "hold" { NF = 5; done = 1 } { print }' $(COUNT_DIR)/census.txt \
	  > $(COUNT_FAULT_DIR)/census_cut.txt
	if $(HOLD_COUNT_FAULT) --census $(COUNT_FAULT_DIR)/census_cut.txt > $(COUNT_FAULT_DIR)/census_cut.log; then \
	  echo "hold_count.py passed a census line cut short"; exit 1; \
	fi
	grep "^FAIL  hold count: .*census_cut.txt:[0-9]*: unparsed line 'cell hold" $(COUNT_FAULT_DIR)/census_cut.log
	awk -F '\t' '!done && $$1 ~ /^hold/ { done = 1; next } { print }' $(POWER_TSV) > $(COUNT_FAULT_DIR)/power_short.tsv
	if $(COUNT_PYTHON)/hold_count.py --census $(COUNT_DIR)/census.txt --power $(COUNT_FAULT_DIR)/power_short.tsv \
	  --out $(COUNT_FAULT_DIR)/holds.txt > $(COUNT_FAULT_DIR)/power_short.log; then \
	  echo "hold_count.py passed a power table without a hold buffer"; exit 1; \
	fi
	grep '^FAIL  hold count: 1 hold buffers are not in the power table' $(COUNT_FAULT_DIR)/power_short.log
	printf '%s\n' '[INFO RSZ-0032] Inserted 3 hold buffers.' 'Inserted 2 more hold buffers.' \
	  > $(COUNT_FAULT_DIR)/stage.log
	if $(HOLD_COUNT_FAULT) --census $(COUNT_DIR)/census.txt --stage final=$(COUNT_DIR)/holds_6_final.txt \
	  --log final=$(COUNT_FAULT_DIR)/stage.log > $(COUNT_FAULT_DIR)/stage_log.log; then \
	  echo "hold_count.py passed an unparsed log line"; exit 1; \
	fi
	grep "^FAIL  hold count: .*stage.log: unparsed line 'Inserted 2 more hold buffers.'" $(COUNT_FAULT_DIR)/stage_log.log

# A report without the clock figure, a report whose total is 1 mW above the rows, and a power
# table with one line cut short.
POWER_SPLIT_FAULT = $(COUNT_PYTHON)/power_split.py --census $(COUNT_DIR)/census.txt \
  --tree $(COUNT_DIR)/tree_SS.txt --out $(COUNT_FAULT_DIR)/power.txt

power-split-fault:
	@test -n "$(POWER_TSV)" -a -n "$(POWER_REPORT)" || { echo "FAIL  power split fault: no POWER_TSV or POWER_REPORT given"; exit 1; }
	mkdir -p $(COUNT_FAULT_DIR)
	grep -v '^  "clock_power_mw": ' $(POWER_REPORT) > $(COUNT_FAULT_DIR)/no_clock.json
	if $(POWER_SPLIT_FAULT) --power $(POWER_TSV) --report $(COUNT_FAULT_DIR)/no_clock.json \
	  > $(COUNT_FAULT_DIR)/no_clock.log; then \
	  echo "power_split.py passed a report without clock_power_mw"; exit 1; \
	fi
	grep '^FAIL  power split: .*no_clock.json has no figure clock_power_mw' $(COUNT_FAULT_DIR)/no_clock.log
	awk '/^  "power_mw": / && !done { sub(/[-0-9.eE+]+,$$/, sprintf("%.6f,", $$2 + 1)); done = 1 } { print }' \
	  $(POWER_REPORT) > $(COUNT_FAULT_DIR)/more_power.json
	if $(POWER_SPLIT_FAULT) --power $(POWER_TSV) --report $(COUNT_FAULT_DIR)/more_power.json \
	  > $(COUNT_FAULT_DIR)/more_power.log; then \
	  echo "power_split.py passed parts 1 mW short of the total"; exit 1; \
	fi
	grep '^FAIL  power split: the parts are -1.000 mW off' $(COUNT_FAULT_DIR)/more_power.log
	awk -F '\t' 'BEGIN { OFS = "\t" } NR == 1000 { NF = 5 } { print }' $(POWER_TSV) > $(COUNT_FAULT_DIR)/power_cut.tsv
	if $(POWER_SPLIT_FAULT) --power $(COUNT_FAULT_DIR)/power_cut.tsv --report $(POWER_REPORT) \
	  > $(COUNT_FAULT_DIR)/power_cut.log; then \
	  echo "power_split.py passed a power table line cut short"; exit 1; \
	fi
	grep '^FAIL  power split: .*power_cut.tsv:1000: unparsed line' $(COUNT_FAULT_DIR)/power_cut.log
