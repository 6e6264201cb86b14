# CLOCK SLEW AT EVERY PIN OF BOTH TREES
# One timing session per corner and mode on the routed design, because a session with several
# corners mixes their delays. The six run side by side, one thread each.
CLOCK_SLEW_LIMIT := 60
CLOCK_SLEW_DIR ?= $(LAYOUT_REPORTS)/clock_slew
CLOCK_SLEW_CPUS ?= $(LAYOUT_CPUS)
CLOCK_SLEW_TIMEOUT ?= 1800
CLOCK_SLEW_SESSION = LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
  timeout $(CLOCK_SLEW_TIMEOUT) taskset -c $(CLOCK_SLEW_CPUS) $(LAYOUT_ROOT)/tools/layout -threads 1 \
  -exit $(LAYOUT_ROOT)/flow/clock_slew.tcl

.PHONY: clock-slew clock-slew-fault

# A session passes only with exit 0 and its own PASS line; a report without a verdict fails.
clock-slew:
	mkdir -p $(CLOCK_SLEW_DIR)
	rm -f $(CLOCK_SLEW_DIR)/*_func.* $(CLOCK_SLEW_DIR)/*_shift.*
	pids=""; \
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    REPORTS_CORNER=$$corner REPORTS_MODE=$$mode REPORTS_DATABASE=$(REPORTS_DATABASE) \
	      REPORTS_SPEF=$(REPORTS_SPEF) REPORTS_SDC=$(LAYOUT_ROOT)/constraints/lanai_dbf_$$mode.sdc \
	      REPORTS_OUT=$(CLOCK_SLEW_DIR)/$${corner}_$$mode.txt \
	      $(CLOCK_SLEW_SESSION) > $(CLOCK_SLEW_DIR)/$${corner}_$$mode.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for session in SS_func SS_shift TT_func TT_shift FF_func FF_shift; do \
	  report=$(CLOCK_SLEW_DIR)/$$session.txt; \
	  if grep -q '^PASS clock slew' $$report 2>/dev/null; then \
	    grep -h '^summary\|^PASS' $$report; \
	  elif grep -q '^FAIL clock slew' $$report 2>/dev/null; then \
	    grep -h '^summary\|^FAIL' $$report; status=1; \
	  else \
	    echo "FAIL clock slew $${session/_/ }: no verdict, see $(CLOCK_SLEW_DIR)/$$session.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# FAULTS FOR THE CLOCK SLEW CHECK
# The first buffer below core_clk swapped for BUFx2 must fail on slew at its output, and the SPEF
# without core_clk's net must fail on that net's pins as unread. The tree held at its root by one
# more case analysis must still be read at every pin behind it, as constant.
CLOCK_SLEW_FAULT_DIR ?= $(CLOCK_SLEW_DIR)/fault
CLOCK_SLEW_FAULT_RUN = REPORTS_CORNER=SS REPORTS_DATABASE=$(REPORTS_DATABASE) REPORTS_SPEF=$(REPORTS_SPEF) \
  REPORTS_SDC=$(LAYOUT_ROOT)/constraints/lanai_dbf_func.sdc REPORTS_MODE=func

CLOCK_SLEW_SWAPPED = $$(awk '$$1 == "swapped" { print $$2 }' $(CLOCK_SLEW_FAULT_DIR)/weak_buffer_db.log)

clock-slew-fault:
	mkdir -p $(CLOCK_SLEW_FAULT_DIR)
	REPORTS_DATABASE=$(REPORTS_DATABASE) FAULT_CLOCK=core_clk \
	  FAULT_DATABASE=$(CLOCK_SLEW_FAULT_DIR)/weak_buffer.odb \
	  taskset -c $(CLOCK_SLEW_CPUS) $(LAYOUT_ROOT)/tools/layout -threads 1 \
	  -exit $(LAYOUT_ROOT)/flow/clock_slew_fault.tcl > $(CLOCK_SLEW_FAULT_DIR)/weak_buffer_db.log 2>&1
	if $(CLOCK_SLEW_FAULT_RUN) REPORTS_DATABASE=$(CLOCK_SLEW_FAULT_DIR)/weak_buffer.odb \
	  REPORTS_OUT=$(CLOCK_SLEW_FAULT_DIR)/weak_buffer.txt $(CLOCK_SLEW_SESSION) \
	  > $(CLOCK_SLEW_FAULT_DIR)/weak_buffer.log 2>&1; then \
	  echo "clock_slew.tcl passed a BUFx2 at $(CLOCK_SLEW_SWAPPED)"; exit 1; \
	fi
	grep "^over $(CLOCK_SLEW_SWAPPED)/Y buffer" $(CLOCK_SLEW_FAULT_DIR)/weak_buffer.txt
	grep '^FAIL clock slew SS func' $(CLOCK_SLEW_FAULT_DIR)/weak_buffer.txt
	awk '/^\*[0-9]+ / && $$2 == "core_clk" { net = $$1 } \
	  $$1 == "*D_NET" && $$2 == net { skip = 1; dropped++ } \
	  !skip { print } \
	  skip && $$1 == "*END" { skip = 0 } \
	  END { if (!dropped) exit 1 }' $(REPORTS_SPEF) > $(CLOCK_SLEW_FAULT_DIR)/no_root_net.spef
	if $(CLOCK_SLEW_FAULT_RUN) REPORTS_SPEF=$(CLOCK_SLEW_FAULT_DIR)/no_root_net.spef \
	  REPORTS_OUT=$(CLOCK_SLEW_FAULT_DIR)/no_root_net.txt $(CLOCK_SLEW_SESSION) \
	  > $(CLOCK_SLEW_FAULT_DIR)/no_root_net.log 2>&1; then \
	  echo "clock_slew.tcl passed a clock net without parasitics"; exit 1; \
	fi
	grep '^unreadable core_clk port no_parasitics' $(CLOCK_SLEW_FAULT_DIR)/no_root_net.txt
	grep -E '^FAIL clock slew SS func: [0-9]+ over 60 ps, [1-9][0-9]* unreadable' \
	  $(CLOCK_SLEW_FAULT_DIR)/no_root_net.txt
	printf '%s\n' "source $(LAYOUT_ROOT)/constraints/lanai_dbf_shift.sdc" \
	  'set_case_analysis 0 [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]' \
	  > $(CLOCK_SLEW_FAULT_DIR)/held_root.sdc
	$(CLOCK_SLEW_FAULT_RUN) REPORTS_MODE=shift REPORTS_SDC=$(CLOCK_SLEW_FAULT_DIR)/held_root.sdc \
	  REPORTS_OUT=$(CLOCK_SLEW_FAULT_DIR)/held_root.txt $(CLOCK_SLEW_SESSION) \
	  > $(CLOCK_SLEW_FAULT_DIR)/held_root.log 2>&1 || true
	grep -E '^summary SS shift: [0-9]+ pins, [0-9]+ read, [0-9]+ over 60 ps, [1-9][0-9]* constant, 0 unreadable' \
	  $(CLOCK_SLEW_FAULT_DIR)/held_root.txt
