# ROUTED DATABASE BEFORE THE ECO
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# TIMING ECO ON EXTRACTED WIRES
# Setup and hold are repaired at both corners on parasitics extracted from the routed wires, and
# the changed nets are routed again. A round that makes timing worse is taken back.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "route_eco: before wns [sta::worst_slack -max] hold [sta::worst_slack -min]"

repair_routed_timing -rounds 4 -setup_margin 5 -hold_margin 5 \
  -extract_args "-ext_model_file $::env(RCX_RULES)" \
  -repair_args "-skip_pin_swap" \
  -route_args "-output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt"

# FUNCTIONAL VIEW
# The flow times scan_en free, and the functional mode holds it at 0, which makes the timer read
# up to 6 ps less setup slack on the sums' adders at SS (release 1.5: +5.6 ps free, -0.4 ps held).
# So setup is repaired again with scan_en held, as the functional mode and its hand-off views see
# it. Hold was repaired free, which covers both modes.
set_case_analysis 0 [get_ports scan_en]
repair_routed_timing -rounds 2 -setup_margin 5 -skip_hold \
  -extract_args "-ext_model_file $::env(RCX_RULES)" \
  -repair_args "-skip_pin_swap" \
  -route_args "-output_drc $::env(REPORTS_DIR)/5_route_eco_functional_drc.rpt"
puts "route_eco: functional wns [sta::worst_slack -max] hold [sta::worst_slack -min]"
unset_case_analysis [get_ports scan_en]

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "route_eco: after wns [sta::worst_slack -max] hold [sta::worst_slack -min]"

# POWER RECOVERY
source [file join [file dirname [info script]] power_recover.tcl]
