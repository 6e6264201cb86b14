# METAL-ONLY ECO ROUTE
# ECO_EDITS holds one edit a line on the routed base: connect INST PIN NET, disconnect INST PIN,
# create_net NAME or reroute NET, with names as the DEF writes them. Only the nets that the edits
# touch are routed again. Every other net, special net and cell of ECO_BASE_DEF stays as it is.
ECO_BASE_DEF ?= $(LAYOUT_RESULTS)/6_final.def
ECO_EDITS ?=
ECO_OUT ?= $(LAYOUT_ROOT)/build/eco/lanai_dbf.def
ECO_THREADS ?= 3
ECO_CPUS ?= $(shell echo $$((15 - $(ECO_THREADS))))-14
ECO_STEM = $(basename $(abspath $(ECO_OUT)))
ECO_TECH_LEF = $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef
ECO_LEF_ARGS = --lef $(ECO_TECH_LEF) $(addprefix --lef ,$(LAYOUT_LEFS))
ECO_PYTHON = taskset -c $(ECO_CPUS) $(PYTHON_EXE)
ECO_SCRIPTS = $(LAYOUT_ROOT)/scripts
ECO_COMPARE = $(ECO_PYTHON) $(ECO_SCRIPTS)/eco_wires.py --base $(ECO_BASE_DEF) $(ECO_LEF_ARGS)

# Runs a script of the layout tool with its log beside the result; on failure the log's tail
# shows, with a FAIL line for the step.
eco_tool = LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) taskset -c $(ECO_CPUS) $(LAYOUT_ROOT)/tools/layout \
  -threads $(ECO_THREADS) -exit $(LAYOUT_ROOT)/flow/$(1) > $(2) 2>&1
eco_run = $(call eco_tool,$(1),$(2)) || \
  { tail -n 20 $(2); echo "FAIL  eco $(3): the layout tool stopped, log $(2)"; exit 1; }

# GDS
# The .lyt names the LEF files relative to the DEF's own folder, so it is made for that folder
# and the stream runs there. A DEF streamed from another folder loses its LEF vias with only a
# warning.
ECO_GDS = $(ECO_STEM).gds
ECO_GDS_FILES = $(addprefix $(LAYOUT_PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds \
  asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
eco_lyt = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $(LAYOUT_PLATFORM)/KLayout/asap7.lyt --output $(1) \
  --lef-files $(ECO_TECH_LEF) $(LAYOUT_LEFS) --reference-dir $(2)
eco_stream = cd $$(realpath $(dir $(1))) && GDS_ALLOW_EMPTY='fakeram.*' taskset -c $(ECO_CPUS) \
  klayout -zz -rd design_name=lanai_dbf -rd in_def=$(notdir $(1)) -rd in_files="$(ECO_GDS_FILES)" \
  -rd seal_file= -rd out_file=$(2) -rd tech_file=$(3) -rd layer_map= \
  -r $(FLOW_HOME)/util/def2stream.py > $(4) 2>&1 || \
  { tail -n 20 $(4); echo "FAIL  eco stream: log $(4)"; exit 1; }

.PHONY: eco-route eco-route-fault

eco-route:
	@test -n "$(ECO_EDITS)" || { echo "FAIL  eco route: ECO_EDITS names no edit file"; exit 1; }
	mkdir -p $(dir $(ECO_STEM))

# EDITS
# The edited nets lose their wires and are listed in $(ECO_STEM).nets. $(ECO_STEM).v is the
# netlist after the edits.
	ECO_BASE_DEF=$(ECO_BASE_DEF) ECO_EDITS=$(abspath $(ECO_EDITS)) \
	  ECO_PATCHED_DEF=$(ECO_STEM).patched.def ECO_PATCHED_VERILOG=$(ECO_STEM).v \
	  ECO_NETS=$(ECO_STEM).nets \
	  $(call eco_run,eco_edit.tcl,$(ECO_STEM).edit.log,edit)
	grep '^eco_edit:' $(ECO_STEM).edit.log

# ROUTE IN A SCRATCH LAYOUT
# The scratch DEF also holds blockages around the clock nets' metal, so that new wires keep the
# clock rule's double spacing (the router keeps only a layer's own spacing to special wiring).
	$(ECO_PYTHON) $(ECO_SCRIPTS)/eco_splice.py hold --def $(ECO_STEM).patched.def \
	  --nets $(ECO_STEM).nets $(ECO_LEF_ARGS) --out $(ECO_STEM).scratch.def
	ECO_SCRATCH_DEF=$(ECO_STEM).scratch.def ECO_ROUTED_DEF=$(ECO_STEM).routed.def \
	  ECO_DRC_REPORT=$(ECO_STEM).route_drc.rpt \
	  $(call eco_run,eco_route.tcl,$(ECO_STEM).route.log,route)
	grep '^eco_route:' $(ECO_STEM).route.log

# SPLICE, DRC AND GDS
	$(ECO_PYTHON) $(ECO_SCRIPTS)/eco_splice.py splice --def $(ECO_STEM).patched.def \
	  --routed $(ECO_STEM).routed.def --nets $(ECO_STEM).nets --out $(ECO_OUT)
	ECO_CHECK_DEF=$(abspath $(ECO_OUT)) ECO_DRC_REPORT=$(ECO_STEM).drc.rpt \
	  $(call eco_run,eco_drc.tcl,$(ECO_STEM).drc.log,drc)
	grep '^PASS  router DRC' $(ECO_STEM).drc.log
	$(call eco_lyt,$(ECO_STEM).lyt,$(dir $(ECO_STEM)))
	$(call eco_stream,$(ECO_OUT),$(notdir $(ECO_GDS)),$(notdir $(ECO_STEM)).lyt,$(ECO_STEM).stream.log)

# COMPARE WITH THE BASE
	$(ECO_COMPARE) --result $(ECO_OUT) --nets $(ECO_STEM).nets --gds $(ECO_GDS) \
	  | tee $(ECO_STEM).compare.txt; exit $${PIPESTATUS[0]}

# FAULTS
# Each check must fail on a damaged copy of the result: a held net moved by one track (the
# compare and the router DRC), an ECO net without its last via, an ECO net with a wire one
# rule's spacing across from a clock wire (the spacing to the non-default rule nets), the list
# without one ECO net, and a GDS streamed with a .lyt made for the repository's folder.
ECO_FAULT = $(ECO_STEM).fault

eco-route-fault:
	mkdir -p $(ECO_FAULT)
	$(ECO_PYTHON) $(ECO_SCRIPTS)/eco_splice.py fault --kind move --def $(ECO_OUT) \
	  --nets $(ECO_STEM).nets --out $(ECO_FAULT)/move.def
	$(ECO_COMPARE) --result $(ECO_FAULT)/move.def --nets $(ECO_STEM).nets \
	  | grep '^FAIL  nets outside the ECO: 1 differ'
	! ECO_CHECK_DEF=$(ECO_FAULT)/move.def ECO_DRC_REPORT=$(ECO_FAULT)/move_drc.rpt \
	  $(call eco_tool,eco_drc.tcl,$(ECO_FAULT)/move_drc.log)
	grep '^FAIL  router DRC: [1-9][0-9]* violations' $(ECO_FAULT)/move_drc.log
	$(ECO_PYTHON) $(ECO_SCRIPTS)/eco_splice.py fault --kind open --def $(ECO_OUT) \
	  --nets $(ECO_STEM).nets --out $(ECO_FAULT)/open.def
	$(ECO_COMPARE) --result $(ECO_FAULT)/open.def --nets $(ECO_STEM).nets \
	  | grep '^FAIL  eco net .* joined: .* pieces'
	$(ECO_PYTHON) $(ECO_SCRIPTS)/eco_splice.py fault --kind near --def $(ECO_OUT) \
	  --nets $(ECO_STEM).nets --out $(ECO_FAULT)/near.def
	$(ECO_COMPARE) --result $(ECO_FAULT)/near.def --nets $(ECO_STEM).nets \
	  | grep "^FAIL  ECO nets' spacing to non-default rule nets: [1-9][0-9]* shapes too near"
	head -n -1 $(ECO_STEM).nets > $(ECO_FAULT)/short.nets
	$(ECO_COMPARE) --result $(ECO_OUT) --nets $(ECO_FAULT)/short.nets \
	  | grep -F "FAIL  nets outside the ECO: 1 differ: $$(tail -n 1 $(ECO_STEM).nets) ("
	$(call eco_lyt,$(ECO_FAULT)/elsewhere.lyt,$(LAYOUT_ROOT))
	$(call eco_stream,$(ECO_OUT),$(ECO_FAULT)/elsewhere.gds,$(ECO_FAULT)/elsewhere.lyt,$(ECO_FAULT)/stream.log)
	$(ECO_COMPARE) --result $(ECO_OUT) --nets $(ECO_STEM).nets --gds $(ECO_FAULT)/elsewhere.gds \
	  | grep '^FAIL  GDS vias'
