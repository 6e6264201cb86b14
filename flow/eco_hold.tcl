source [file join [file dirname [info script]] libraries.tcl]

# DESIGN AT FF
# The ECO's nets have no wires yet, so every net takes placement estimates: the same view of the
# base and of the patched design.
read_corner_libraries $::env(LAYOUT_PLATFORM) FF
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_HOLD_DEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYOUT_PLATFORM)/setRC.tcl
estimate_parasitics -placement

# HOLD OF THE CHANGED ENDPOINTS
# The fault register samples the AHB inputs with a minimum input delay of 0, and the two read
# data bits leave on ahb_hrdata.
set report [open $::env(ECO_HOLD_OUT) w]
set worst ""
foreach endpoint $::env(ECO_HOLD_ENDPOINTS) {
  set pins [get_pins -quiet $endpoint]
  if { [llength $pins] == 0 } {
    set pins [get_ports -quiet $endpoint]
  }
  if { [llength $pins] != 1 } {
    utl::error FLW 970 "eco_hold: $endpoint matches [llength $pins] pins or ports"
  }
  foreach port $::env(ECO_HOLD_INPUTS) {
    set paths [find_timing_paths -path_delay min -from [get_ports $port] -to $pins -group_path_count 1]
    if { [llength $paths] == 0 } {
      puts $report [format "%-40s from %-14s no path" $endpoint $port]
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts $report [format "%-40s from %-14s hold %7.1f ps" $endpoint $port $slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  set paths [find_timing_paths -path_delay min -to $pins -group_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 971 "eco_hold: no hold path ends at $endpoint"
  }
  set slack [get_property [lindex $paths 0] slack]
  puts $report [format "%-40s worst hold %7.1f ps from %s" $endpoint $slack \
    [get_full_name [get_property [lindex $paths 0] startpoint]]]
  if { $worst eq "" || $slack < $worst } {
    set worst $slack
  }
}
if { $worst eq "" } {
  utl::error FLW 972 "eco_hold: no slack read"
}
puts $report [format "worst %.1f ps" $worst]
close $report
