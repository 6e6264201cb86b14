read_db $::env(REPORTS_DATABASE)
set block [ord::get_db_block]

# FIRST BUFFER OF THE TREE
set root [$block findBTerm $::env(FAULT_CLOCK)]
if { $root eq "NULL" } {
  utl::error FLW 996 "clock_slew_fault: no port $::env(FAULT_CLOCK)"
}
set buffer ""
foreach iterm [[$root getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if { [regexp {^BUFx[0-9]+f?_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt] } {
    set buffer [$iterm getInst]
    break
  }
}
if { $buffer eq "" } {
  utl::error FLW 997 "clock_slew_fault: no buffer on the net of $::env(FAULT_CLOCK)"
}

# WEAKEST MASTER OF THE SAME FAMILY AND VT
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
if { $weak eq "NULL" } {
  utl::error FLW 998 "clock_slew_fault: no BUFx2_ASAP7_75t_$vt"
}
set strong [$master getName]

# The trunk buffer is kept from the flow's changes, which this copy of the design may ignore.
$buffer setDoNotTouch 0
$buffer swapMaster $weak
write_db $::env(FAULT_DATABASE)
puts "swapped [$buffer getName] $strong [$weak getName]"
