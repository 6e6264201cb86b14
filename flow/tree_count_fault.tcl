read_db $::env(COUNT_DATABASE)
set block [ord::get_db_block]

# CLOCK NET REMOVED
set port [$block findBTerm $::env(FAULT_CLOCK)]
if { $port eq "NULL" || [$port getNet] eq "NULL" } {
  utl::error FLW 1021 "tree_count_fault: no net at port $::env(FAULT_CLOCK)"
}
set net [$port getNet]
set name [$net getName]
set loads [llength [$net getITerms]]

# The clock spine's cells are kept from the flow's changes, which this copy of the design may
# ignore.
foreach iterm [$net getITerms] {
  [$iterm getInst] setDoNotTouch 0
}
odb::dbNet_destroy $net
write_db $::env(FAULT_DATABASE)
puts "removed net $name of port $::env(FAULT_CLOCK) with $loads cell pins"
