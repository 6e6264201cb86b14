SYNTH_DIR := build/synth
SYNTH_WORK := build/synth-work
EARLY_DIR := build/synth-early

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
SYNTH_SDC := constraints/lanai_dbf_func.sdc

# LIBRARIES
# Slow corner only. LVT comes first and sets the units, SLVT follows for late paths, and the
# macros' typical views come last.
export FLOW_HOME ?= /opt/orfs/flow
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
cell_libs = $(NLDM)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
            $(NLDM)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
            $(NLDM)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
            $(NLDM)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
            $(NLDM)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
export LIBERTY_FILES := $(call cell_libs,LVT) $(call cell_libs,SLVT) \
                        $(NLDM)/fakeram7_256x256.lib $(NLDM)/fakeram_256x128.lib

.PHONY: synth equivalence equivalence-final equivalence-final-fault early

# SYNTHESIS
# The run reads a copy of the RTL, which the equivalence check reads again, so that both see the
# same text while the sources move on.
RTL_COPY := $(SYNTH_WORK)/rtl

synth: $(SYNTH_DIR)/lanai_dbf.v

$(SYNTH_DIR)/lanai_dbf.v: tools/synth.tcl $(RTL_FILES) $(SDC_FILES) design.json
	rm -rf $(SYNTH_DIR) $(SYNTH_WORK)/stages $(RTL_COPY)
	mkdir -p $(SYNTH_DIR) $(SYNTH_WORK)/stages $(RTL_COPY)
	cp --parents $(RTL_FILES) $(RTL_COPY)/
	echo $(addprefix $(RTL_COPY)/,$(RTL_FILES)) > $(RTL_COPY)/files.txt
	tools/synthesize tools/synth.tcl $(SYNTH_DIR) $(SYNTH_WORK)/stages $(SYNTH_SDC) \
	    $$(cat $(RTL_COPY)/files.txt) 2> $(SYNTH_DIR)/synth.log
	grep -h 'FLOW-04[0-9]' $(SYNTH_DIR)/synth.log > $(SYNTH_DIR)/estimate_notes.txt
	cp $(SDC_FILES) $(SYNTH_DIR)/

# EQUIVALENCE
# Proves EQCHECK_NETLIST against the RTL with the stages of the synthesis run that made it.
EQCHECK_NETLIST ?= $(SYNTH_DIR)/lanai_dbf.v
EQCHECK_DIR := $(SYNTH_WORK)/eqcheck
EQCHECK_BUDGET_S ?= 3600

# Repair after placement may pick RVT cells too, so both checks read every Vt.
EQUIVALENCE_LIBERTY := $(call cell_libs,LVT) $(call cell_libs,SLVT) $(call cell_libs,RVT) \
                       $(NLDM)/fakeram7_256x256.lib $(NLDM)/fakeram_256x128.lib

equivalence: export LIBERTY_FILES := $(EQUIVALENCE_LIBERTY)

equivalence:
	tools/eqcheck/make_job.py $(EQCHECK_DIR) $(EQCHECK_NETLIST) $(SYNTH_WORK)/stages $(EQCHECK_BUDGET_S) \
	    $$(cat $(RTL_COPY)/files.txt)
	cd $$(realpath $(EQCHECK_DIR)) && $(CURDIR)/tools/equivalence --config job.yaml

# EQUIVALENCE OF THE LAID-OUT NETLIST
# Two proofs take the final netlist back to the RTL: the netlist that the layout started from
# against the RTL, as above, and the final netlist against that one. The second pairs every
# register by name and each clone with its source, from the layout's clone report.
EQCHECK_FINAL_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
EQCHECK_FINAL_GOLDEN ?= $(LAYOUT_RESULTS)/1_2_yosys.v
EQCHECK_FINAL_CLONES ?= $(LAYOUT_REPORTS)/clone_loads.txt
EQCHECK_FINAL_DIR ?= $(SYNTH_WORK)/eqcheck-final
# Spare cells of the layout, whose flops stay unpaired, and the copies of clock gates that the
# clock tree step makes, each paired with its gate.
EQCHECK_SPARES ?= spare_
EQCHECK_FINAL_GATE_COPIES ?= $(LAYOUT_REPORTS)/clock_gate_copies.txt

equivalence-final equivalence-final-fault: export LIBERTY_FILES := $(EQUIVALENCE_LIBERTY)

equivalence-final:
	tools/eqcheck/make_job.py $(EQCHECK_FINAL_DIR)/rtl $(EQCHECK_FINAL_GOLDEN) $(SYNTH_WORK)/stages \
	    $(EQCHECK_BUDGET_S) $$(cat $(RTL_COPY)/files.txt)
	cd $$(realpath $(EQCHECK_FINAL_DIR)/rtl) && $(CURDIR)/tools/equivalence --config job.yaml
	tools/eqcheck/make_job.py $(EQCHECK_FINAL_DIR)/layout $(EQCHECK_FINAL_NETLIST) $(SYNTH_WORK)/stages \
	    $(EQCHECK_BUDGET_S) --golden $(EQCHECK_FINAL_GOLDEN) --clones $(EQCHECK_FINAL_CLONES) \
	    --spares $(EQCHECK_SPARES) --gate-copies $(EQCHECK_FINAL_GATE_COPIES)
	cd $$(realpath $(EQCHECK_FINAL_DIR)/layout) && $(CURDIR)/tools/equivalence --config job.yaml

# FAULTS FOR THE LAID-OUT NETLIST
# The layout proof must find each fault: one clone inverter in front of a register taken out,
# one clone's D pin moved to the data of a register of another source, and one clock gate
# copy's enable moved to another gate's.
EQCHECK_FAULTS := inverter data enable

equivalence-final-fault:
	for fault in $(EQCHECK_FAULTS); do \
	  tools/eqcheck/damage.py $$fault $(EQCHECK_FINAL_NETLIST) $(EQCHECK_FINAL_DIR)/damaged/$$fault.v \
	    --cells $(EQCHECK_FINAL_DIR)/damaged/$$fault.cells || exit 1; \
	  tools/eqcheck/make_job.py $(EQCHECK_FINAL_DIR)/$$fault $(EQCHECK_FINAL_DIR)/damaged/$$fault.v \
	    $(SYNTH_WORK)/stages $(EQCHECK_BUDGET_S) --golden $(EQCHECK_FINAL_GOLDEN) \
	    --clones $(EQCHECK_FINAL_CLONES) --spares $(EQCHECK_SPARES) \
	    --gate-copies $(EQCHECK_FINAL_GATE_COPIES) || exit 1; \
	  (cd $$(realpath $(EQCHECK_FINAL_DIR)/$$fault) && $(CURDIR)/tools/equivalence --config job.yaml); \
	  tools/eqcheck/judge_fault.py $(EQCHECK_FINAL_DIR)/$$fault/report.json \
	    $(EQCHECK_FINAL_DIR)/damaged/$$fault.cells $$? || exit 1; \
	done

# EARLY SIGN-OFF
# Judges the netlist as it stands, even where the RTL has moved on since.
early:
	test -f $(SYNTH_DIR)/lanai_dbf.v
	signoff run signoff/lanai_dbf.toml --early $(SYNTH_DIR)/lanai_dbf.v --out $(EARLY_DIR) -j 4
