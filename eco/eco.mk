# STAND-IN EDIT
# A metal-only edit that changes no function keeps the ECO flow in use between functional
# changes: one register file net is driven again through two spare inverters of its nearest
# group. eco/route.mk does the route.
STANDIN_VARIANT ?= $(LAYOUT_VARIANT)
STANDIN_RESULTS = $(LAYOUT_WORK)/results/asap7/lanai_dbf/$(STANDIN_VARIANT)
STANDIN_REPORTS = $(LAYOUT_WORK)/reports/asap7/lanai_dbf/$(STANDIN_VARIANT)
STANDIN_BASE_DEF = $(STANDIN_RESULTS)/6_final.def
STANDIN_DIR := build/standin
STANDIN_OUT = $(LAYOUT_ROOT)/$(STANDIN_DIR)/lanai_dbf.def
STANDIN_SCOPE := u_regs
STANDIN_CLOCK := fab_clk
STANDIN_INVERTER := $(shell sed -n 's/.* inv:\([^: ]*\):.*/\1/p' flow/config.mk)

.PHONY: standin-edits standin-route standin-route-fault standin-frozen

standin-edits:
	@test -n "$(STANDIN_INVERTER)" || { echo "FAIL  stand-in edit: no inverter in SPARE_MIX"; exit 1; }
	mkdir -p $(STANDIN_DIR)
	ECO_BASE_DEF=$(STANDIN_BASE_DEF) STANDIN_SPARES=$(STANDIN_REPORTS)/spare_groups.txt \
	  STANDIN_SCOPE=$(STANDIN_SCOPE) STANDIN_CLOCK=$(STANDIN_CLOCK) STANDIN_INVERTER=$(STANDIN_INVERTER) \
	  STANDIN_EDITS=$(STANDIN_DIR)/edits.txt STANDIN_ENDPOINTS=$(STANDIN_DIR)/endpoints.txt \
	  STANDIN_REPORT=$(STANDIN_DIR)/selection.txt \
	  $(call eco_run,eco_standin.tcl,$(STANDIN_DIR)/edits.log,stand-in edit)
	cat $(STANDIN_DIR)/selection.txt

# HOLD AND ROUTE
# Hold at FF is read on placement estimates on the base and again on the patched design before
# its nets are routed. A negative slack stops the stand-in.
STANDIN_HOLD = ECO_LEFS="$(ECO_TECH_LEF) $(LAYOUT_LEFS)" ECO_HOLD_SDC=constraints/lanai_dbf_func.sdc \
  ECO_HOLD_ENDPOINTS=$(STANDIN_DIR)/endpoints.txt

standin-route:
	$(STANDIN_HOLD) ECO_HOLD_DEF=$(STANDIN_BASE_DEF) ECO_HOLD_OUT=$(STANDIN_DIR)/hold_base.txt \
	  $(call eco_run,eco_hold.tcl,$(STANDIN_DIR)/hold_base.log,hold)
	$(MAKE) --no-print-directory eco-route ECO_BASE_DEF=$(STANDIN_BASE_DEF) \
	  ECO_EDITS=$(STANDIN_DIR)/edits.txt ECO_OUT=$(STANDIN_OUT)
	$(STANDIN_HOLD) ECO_HOLD_DEF=$(STANDIN_DIR)/lanai_dbf.patched.def ECO_HOLD_OUT=$(STANDIN_DIR)/hold_patched.txt \
	  $(call eco_run,eco_hold.tcl,$(STANDIN_DIR)/hold_patched.log,hold)
	cat $(STANDIN_DIR)/hold_base.txt $(STANDIN_DIR)/hold_patched.txt
	awk '$$1 == "worst" { read = 1; met = $$2 >= 0 } END { exit !(read && met) }' $(STANDIN_DIR)/hold_patched.txt

standin-route-fault:
	$(MAKE) --no-print-directory eco-route-fault ECO_BASE_DEF=$(STANDIN_BASE_DEF) ECO_OUT=$(STANDIN_OUT)

# FROZEN CHECK
# The sign-off configuration is written from eco/standin.toml.in with the routed nets as the
# frozen table's exceptions, because their names come from the base's synthesis.
STANDIN_SIGNOFF ?= build/signoff-standin

standin-frozen:
	$(PYTHON) scripts/eco_frozen.py --template eco/standin.toml.in --nets $(STANDIN_DIR)/lanai_dbf.nets \
	  --out $(STANDIN_DIR)/lanai_dbf.toml
	taskset -c $(ECO_CPUS) signoff run $(STANDIN_DIR)/lanai_dbf.toml -D variant=$(STANDIN_VARIANT) \
	  -D result=$(STANDIN_DIR)/lanai_dbf.def --only frozen --out $(STANDIN_SIGNOFF) -j 2
