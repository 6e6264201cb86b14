# SETUP REPAIR BEFORE THE CLOCK TREE
# Paths that placement leaves short are mostly a weak cell driving a long wire, which sizing and
# buffering mend. Hold is repaired after the clock tree.
# The detailed placement step sets no cell bars of its own.
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
puts "place_repair: before wns [worst_slack -max] tns [total_negative_slack -max]"

repair_timing -setup -skip_pin_swap
detailed_placement

estimate_parasitics -placement
puts "place_repair: after wns [worst_slack -max] tns [total_negative_slack -max]"
