source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] scan_restitch.tcl]

# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean arrival at the registers, which the tree has just set, so
# the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(LANAI_SDC)
estimate_parasitics -placement
puts "cts_repair: before wns [sta::worst_slack -max] hold [sta::worst_slack -min]"

# REPAIR AT BOTH CORNERS
set_dont_use $::env(DONT_USE_CELLS)
repair_design
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts_repair: after wns [sta::worst_slack -max] hold [sta::worst_slack -min]"
report_clock_skew
