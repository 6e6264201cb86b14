# POWER RECOVERY REPORT
# Power of a routed variant after the recovery pass and, with the pass's changes undone in the same
# session, before it, at one corner and a stated input activity. An empty RECOVER_CHANGES reports
# a database as it stands, e.g. a variant built without the pass.
RECOVER_DATABASE ?= $(LAYOUT_RESULTS)/5_2_route.odb
RECOVER_CHANGES ?= $(LAYOUT_REPORTS)/5_power_recover.txt
RECOVER_PROCESS ?= TT
RECOVER_ACTIVITY ?= 0.1
RECOVER_DIR ?= $(LAYOUT_REPORTS)/power_recover

.PHONY: power-recover-report

power-recover-report:
	mkdir -p $(RECOVER_DIR)
	rm -f $(RECOVER_DIR)/power.txt
	LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) RECOVER_DATABASE=$(RECOVER_DATABASE) \
	  RECOVER_CHANGES=$(RECOVER_CHANGES) RECOVER_PROCESS=$(RECOVER_PROCESS) \
	  RECOVER_ACTIVITY=$(RECOVER_ACTIVITY) RECOVER_SDC=$(LAYOUT_ROOT)/constraints/lanai_dbf_func.sdc \
	  RECOVER_OUT=$(RECOVER_DIR)/power.txt \
	  $(LAYOUT_TOOL) $(LAYOUT_ROOT)/flow/power_recover_report.tcl > $(RECOVER_DIR)/power.log 2>&1 \
	  || { echo "FAIL  power recovery report: session failed, see $(RECOVER_DIR)/power.log"; exit 1; }
	grep -q '^end$$' $(RECOVER_DIR)/power.txt \
	  || { echo "FAIL  power recovery report: $(RECOVER_DIR)/power.txt has no end line"; exit 1; }
	cat $(RECOVER_DIR)/power.txt
