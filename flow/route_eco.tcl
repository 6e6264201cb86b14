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

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "route_eco: after wns [sta::worst_slack -max] hold [sta::worst_slack -min]"

# POWER RECOVERY
source [file join [file dirname [info script]] power_recover.tcl]
