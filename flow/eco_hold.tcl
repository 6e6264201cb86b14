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
# The endpoint file holds one pin or port a line, named as the DEF writes it, so each line is
# taken whole and never read as a Tcl list.
set endpoints {}
set stream [open $::env(ECO_HOLD_ENDPOINTS) r]
while { [gets $stream line] >= 0 } {
  if { [string trim $line] ne "" } {
    lappend endpoints [string trim $line]
  }
}
close $stream
if { [llength $endpoints] == 0 } {
  utl::error FLW 972 "eco_hold: $::env(ECO_HOLD_ENDPOINTS) names no endpoint"
}

set report [open $::env(ECO_HOLD_OUT) w]
set worst ""
foreach endpoint $endpoints {
  set pins [get_pins -quiet $endpoint]
  if { [llength $pins] == 0 } {
    set pins [get_ports -quiet $endpoint]
  }
  if { [llength $pins] != 1 } {
    utl::error FLW 970 "eco_hold: $endpoint matches [llength $pins] pins or ports"
  }
  set paths [find_timing_paths -path_delay min -to $pins -group_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 971 "eco_hold: no hold path ends at $endpoint"
  }
  set slack [get_property [lindex $paths 0] slack]
  puts $report [format "%-40s worst hold %7.1f ps from %s" [get_full_name $pins] $slack \
    [get_full_name [get_property [lindex $paths 0] startpoint]]]
  if { $worst eq "" || $slack < $worst } {
    set worst $slack
  }
}
puts $report [format "worst %.1f ps" $worst]
close $report
