LANAI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = lanai_dbf
export DESIGN_NICKNAME = lanai_dbf
export VERILOG_FILES = $(sort $(wildcard $(LANAI_ROOT)/rtl/*.sv))
export SYNTH_NETLIST_FILES ?= $(LANAI_ROOT)/build/synth/lanai_dbf.v
export SDC_FILE ?= $(LANAI_ROOT)/constraints/lanai_dbf_flow.sdc

# LIBRARIES
# The netlist may use every Vt, so every Vt is loaded; the first gives taps, ties and fillers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
# Every step times and repairs at SS and FF. The macros have a typical view only, which serves
# both corners.
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# CORE_UTILIZATION starts the stock floorplan, which floorplan.tcl then replaces with the L.
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 0
export OUTLINE_ASPECT = 2
export NOTCH_WIDTH_FRACTION = 0.40
export NOTCH_HEIGHT_FRACTION = 0.45
# Scan flops, taps, port buffers, clones and repair add about a fifth to the synthesized cell
# area by the end of placement (14,452 to 17,688 um2 in the first routed layout of the frozen
# RTL), and the starting utilization counts at placement.
export PLACED_CELL_GROWTH = 1.2
export MACRO_CHANNEL = 15
# A pair of line macros brings 1,046 nets to its channel's mouth. A 15 um channel holds 721
# tracks on M3, M5 and M7 after the router's 0.25 cut, so the line pairs get a channel of their
# own. It widens the rows past what the area asks for, so the rows set the outline.
export LINE_MACRO_CHANNEL = 24
# The sum outputs' stage at the east end of the lower arm.
export MACRO_ROW_END_GAP = 20
# Pin gaps: 124 north pins and 121 south pins on M5 at two tracks (0.096 um) need 12 um, with
# 2 um to either macro.
export NORTH_PIN_GAP = 18
export SOUTH_PIN_GAP = 20
export LOGIC_BAND_MIN = 20
# Row A's arrangement. With gap, the north pins take NORTH_PIN_GAP between row A and the notch.
# With step, the pair next to the notch stands NORTH_PIN_STRIP lower and the pins lie above it,
# so the west arm's spare height takes the pins in place of width.
export LAYOUT_ARRANGEMENT ?= gap
export NORTH_PIN_STRIP = 12
# Ceiling for the placed L; growth past it means repair, scan or clones have outgrown the outline.
export L_UTILIZATION_LIMIT = 0.75
export PINS_WEST = rec_* src_* edge_*
export PINS_SOUTH = dbk_*
export PINS_EAST = sse_*
export PINS_NORTH = ahb_* core_clk fab_clk core_rst_n fab_rst_n scan_*
export FOOTPRINT_TCL = $(LANAI_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LANAI_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANAI_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(LANAI_ROOT)/flow/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(LANAI_ROOT)/flow/taps.tcl
export PDN_TCL = $(LANAI_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(LANAI_ROOT)/flow/pdn_straps.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Regions in the plan's order along the band cost far more wire and slack than they save,
# so they stay off unless LAYOUT_REGIONS=1.
export PRE_GLOBAL_PLACE_TCL = $(if $(filter 1,$(LAYOUT_REGIONS)),$(LANAI_ROOT)/flow/regions.tcl)
export PRE_DETAIL_PLACE_TCL = $(if $(filter 1,$(LAYOUT_REGIONS)),$(LANAI_ROOT)/flow/regions_adopt.tcl)
# Buffers that timing-driven placement keeps belong to no region and are held out of every
# fence, so with regions the netlist is left to the repair after placement.
ifeq ($(LAYOUT_REGIONS),1)
export GPL_KEEP_OVERFLOW = 0
endif
# The scan stitch and then the spare groups (SPARE CELLS below). LAYOUT_SPARES=0 leaves the spares
# out for a comparison run, whose floorplan check then fails for want of them.
export POST_GLOBAL_PLACE_TCL = $(LANAI_ROOT)/flow/$(if $(filter 0,$(LAYOUT_SPARES)),scan_stitch.tcl,global_place_post.tcl)
export PRE_RESIZE_TCL = $(LANAI_ROOT)/flow/clone.tcl
export POST_DETAIL_PLACE_TCL = $(LANAI_ROOT)/flow/place_repair.tcl
export SCAN_CHAINS = 16
export SCAN_SYNC_PATTERN = *first_stage*
export SCAN_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 24
export CLONE_PATTERN = *.broadcast_*
export CLONE_COPY_PATTERN = ^g_slot\[[0-9]+\]
export CLONE_MAX_LOADS = 24
export CLONE_INVERTER = INVx2_ASAP7_75t_L

# SPARE CELLS
# Groups of spare gates for metal-only changes, made after the scan stitch so that no spare flop
# joins a chain. A grid covers the band, and extra groups bring every register within the reach
# of its region (in um). A register belongs to the first region whose pattern matches its name.
export SPARE_PREFIX = spare_
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_MIX = nand:NAND2x1_ASAP7_75t_L:2 nor:NOR2x1_ASAP7_75t_L:2 inv:INVx1_ASAP7_75t_L:2 \
  aoi:AOI21x1_ASAP7_75t_L:1 oai:OAI21x1_ASAP7_75t_L:1 xor:XOR2x1_ASAP7_75t_L:1 \
  buf:BUFx2_ASAP7_75t_L:1 flop:SDFHx1_ASAP7_75t_L:1
# Three grid rows across the west arm's band.
export SPARE_PITCH = 27
# Legalization and repair move registers and groups after the groups are placed.
export SPARE_MARGIN = 4
# An x1 gate reaches the library's 320 ps slew limit at SS over 106 um of wire.
export SPARE_STAGE_REACH = 106
# West, east and south extent from the L's inner corner of the box that takes grid groups only.
export SPARE_CORNER_BOX = 50 10 75
export SPARE_REGIONS = clones input output sum_control regs edge_param window copies other
export SPARE_REGION_input = 25 ^u_input\.
export SPARE_REGION_output = 25 ^u_output\.
export SPARE_REGION_sum_control = 25 ^g_slot\[[0-9]+\]\.u_sse\.stage[0-9]_(first|last|valid)
export SPARE_REGION_regs = 15 ^u_regs\.
export SPARE_REGION_edge_param = 25 ^u_edge_param\.
export SPARE_REGION_clones = 106 \.broadcast_.*_clone[0-9]*_[0-9]+
export SPARE_REGION_window = 106 ^u_window\.
export SPARE_REGION_copies = 106 ^g_slot\[
export SPARE_REGION_other = 106 .
export SPARE_CONTROL = input edge_param regs sum_control
export SPARE_CONTROL_REGISTERS = 200

# CLOCK TREE
# The top of the core_clk tree is ours (flow/clock_spine.tcl, plan, Clock trees): a trunk from
# the north pin into the band and a balanced spine along it on M6 and M7 to four taps, at the
# middle of four equal regions. A gate whose loads lie in several of sixteen columns gets a copy
# in each, every gate stands at the centroid of its loads, and the macros hang on the tap at
# their channel's mouth. The tree builder grows the branches below each tap and through each
# gate, and fab_clk's tree from its pin. The slew aim is 50 ps at SS, 10 ps under the limit at
# every clock pin, which extraction after routing eats into, and the skew limit keeps the port
# registers near the mean arrival. The constraints are read again once the tree stands.
# With LAYOUT_CHANNEL_PAIRS=1 (the default) the step first builds the grid again with the
# channel pairs (flow/channel_pairs.tcl), which feed the channels' rails at their ends; without
# them the static drop reached 3.1% at a tree buffer at a channel's rail end (runs, Closure at
# the smaller outline, fp4 and fp7). LAYOUT_CHANNEL_PAIRS=0 leaves them out.
export LAYOUT_CHANNEL_PAIRS ?= 1
export PRE_CTS_TCL = $(LANAI_ROOT)/flow/$(if $(filter 1,$(LAYOUT_CHANNEL_PAIRS)),cts_channels.tcl,cts_prepare.tcl)
export POST_CTS_TCL = $(LANAI_ROOT)/flow/cts_repair.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 50 -max_skew 25
export CLOCK_SPINE_PREFIX = clock_spine
export CLOCK_SPINE_CLOCK = core_clk
export CLOCK_SPINE_TAPS = 4
# The trunk, the spine's nodes, its repeaters and the taps each have a cell of their own. Where
# inverters are among them, the spine script stops unless every tap drives the clock's own edge.
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_R
export CLOCK_SPINE_CELL = BUFx16f_ASAP7_75t_R
export CLOCK_SPINE_REPEATER_CELL = BUFx16f_ASAP7_75t_R
export CLOCK_TAP_CELL = BUFx16f_ASAP7_75t_R
export CLOCK_CHANNEL_CELL = BUFx24_ASAP7_75t_R
export CLOCK_SPINE_LAYERS = M6-M7
export CLOCK_SPINE_WIDTH = 0.16
# A spine driver whose wires add up to more than this many um gets repeaters on them.
export CLOCK_SPINE_REACH = 160
export CLOCK_MACRO_PIN = clk
export CLOCK_GATE_PATTERN = ICG*
export CLOCK_GATE_COPY_LOADS = 8
export CLOCK_GATE_COPY_COLUMNS = 16
# After the tree, delay buffers before the early taps bring every tap's mean register arrival
# within the tolerance of the latest (flow/clock_balance.tcl).
export CLOCK_BALANCE_TOLERANCE = 6
export CLOCK_BALANCE_CELL = BUFx4_ASAP7_75t_R
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_CTS_REPAIR_TIMING = 1
# The hold margin of the repairs after the tree and global route covers what an endpoint near
# the margin loses until the routed database at FF: 6.1 ps from the tree step and 7.4 ps from
# global route for all but 0.1% of such endpoints on trial t5 (make hold-margin; plan, Clock
# trees, routing and closure).
export HOLD_SLACK_MARGIN = 8
# Buffer removal during setup repair would take out the hold buffers of the step before.
export SKIP_BUFFER_REMOVAL = 1
export LANAI_SDC := $(SDC_FILE)

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(LANAI_ROOT)/flow/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LANAI_ROOT)/flow/global_route_pre.tcl
# The last setup and hold misses are mended on the routed database by a scripted ECO, which
# keeps the database as the router left it beside its result.
export POST_DETAIL_ROUTE_TCL = $(LANAI_ROOT)/flow/route_eco.tcl
# After the routed ECO, cells with setup slack to spare take a higher threshold voltage
# (flow/power_recover.tcl). A cell is swapped in the first round whose step it clears, in ps of
# setup slack over the floor and the guard. The guard covers what the sign-off reads apart from
# the flow on slow, heavily loaded nets: without it a trial on layout t5 met the flow's floors and
# failed the sign-off's setup by 6.0 ps.
export POWER_RECOVER_SETUP_MARGIN = 5
export POWER_RECOVER_HOLD_MARGIN = 5
export POWER_RECOVER_SETUP_GUARD = 20
export POWER_RECOVER_STEPS = 200 100 50 25 12
# A swapped cell's output edge stays under 300 ps at SS, 20 ps under the library's limit: on
# trial t12 the sign-off read two such edges 8 ps slower than the flow (336.6 against 328.3 ps).
export POWER_RECOVER_SLEW_CEILING = 300

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(LANAI_ROOT)/flow/final_rc.tcl
