# UNCERTAINTY
set setup_uncertainty 21
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, which is used at every corner, so their delays
# take twice the derate of the cells, and their setup checks grow by the same share.
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports sse_*]

# CLOCK ARRIVAL
# Port budgets count from the mean clock arrival at the registers. Before the clock tree
# at_mean_arrival gives plain -clock words, and after it a reference pin near the mean.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# CLOCK DOMAIN CROSSINGS
# Signals cross between the domains only as levels through two-flop synchronizers (requests,
# acknowledges, core ready and each domain's synchronized reset) and as held data that stays
# still until the other side answers. Every path from one clock to the other is bounded by one
# core_clk period of data delay, so the held data settles before the synchronized level can
# take it, and has no hold check. The bounds name the clocks, not their registers: synthesis
# keeps the hold multiplexer of every register that an exception names, so a list of all
# registers would leave no enable for a clock gate. The reset pins have no clock, so their
# paths stay under their own bounds in each mode.
set_max_delay 709 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Asynchronous crossing into core_clk, no hold relation between the clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Status and acknowledge into fab_clk, with the same bound as the other direction.
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Asynchronous crossing into fab_clk, no hold relation between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# CLOCK GATE ENABLES
# A clock gate is clocked one gate delay ahead of its registers, which ideal clocks do not show.
# Until the tree is built, each enable check carries that delay: an ICGx2 driving the leaf buffer
# of its registers and the wire to it (about 6 fF) takes 35 ps at SS. Synthesis takes it as a
# gating check margin for the gates that it infers. The layout's timer applies no such margin to
# a library gate, so there the inferred gates' clock pins carry it as setup uncertainty.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set gate_lead 35
    set_clock_gating_check -setup $gate_lead
    set inferred_gate_clocks [get_pins -quiet -hierarchical *clockgate*/CLK]
    if {[llength $inferred_gate_clocks]} {
        set_clock_uncertainty -setup [expr {$setup_uncertainty + $gate_lead}] $inferred_gate_clocks
    }
}
