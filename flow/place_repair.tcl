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

# PORT BUFFERS
# Port buffering leaves out a few inputs, such as core_rst_n, whose net reaches the first stage
# of a reset synchronizer. Every data input that still meets logic directly gets a buffer here,
# kept from later repairs, so that the port sees one known load.
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if { $name in {core_clk fab_clk} } {
    continue
  }
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if { [llength $loads] == 0 || ([llength $loads] == 1 && [string match BUF* [lindex $loads 0]]) } {
    continue
  }
  set buffer [insert_buffer -net [get_nets $name] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  puts "place_repair: buffer on input $name, which met [llength $loads] loads"
}
detailed_placement
