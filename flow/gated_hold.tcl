set platform $::env(LAYOUT_PLATFORM)
set design $::env(REPORTS_DESIGN)
set report_path $::env(REPORTS_OUT)
source [file join [file dirname [info script]] libraries.tcl]

# DESIGN AT FF
# The script keeps to the timer's own commands, so that the open timer can run it on the final
# Verilog as well as the layout tool on its database.
if { [info commands utl::error] eq "" } {
  namespace eval utl {
    proc error { tool number message } {
      ::error "$tool-$number $message"
    }
  }
}
read_corner_libraries $platform FF
if { [string match *.odb $design] } {
  read_db $design
} else {
  read_verilog $design
  link_design lanai_dbf
}
set spef $::env(REPORTS_SPEF)
read_spef $spef

# CONSTRAINTS
# The tree is built, as in signoff_reports.tcl, and the parasitics are read again after the SDC
# has set the port loads.
set ::clock_tree_built 1
read_sdc $::env(REPORTS_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# FLOPS BEHIND INFERRED GATES
# Synthesis names the gates that it infers clockgate*, and the RTL's own gates are u_icg. Each
# inferred gate's GCLK is followed through the tree's buffers and inverters to the scan flops.
set repeaters [dict create]
foreach cell [get_lib_cells */*] {
  if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
    dict set repeaters [get_name $cell] 1
  }
}

set gates 0
set scan_inputs {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  if { [string match *u_icg [get_full_name $gate]] } {
    continue
  }
  incr gates
  set outputs [get_pins -of_objects $gate -filter "direction == output"]
  while { [llength $outputs] > 0 } {
    set outputs [lassign $outputs output]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if { [dict exists $repeaters $master] } {
        lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif { [string match SDF* $master] && [get_property $load lib_pin_name] eq "CLK" } {
        lappend scan_inputs [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
      }
    }
  }
}
if { $gates == 0 || [llength $scan_inputs] == 0 } {
  utl::error FLW 970 "gated_hold: $gates inferred gates, [llength $scan_inputs] scan flops behind them"
}

# HOLD ON THE SCAN INPUTS
# A scan input without a hold path counts as untimed.
set paths [find_timing_paths -to $scan_inputs -path_delay min -group_path_count [llength $scan_inputs] \
             -endpoint_path_count 1]
set timed 0
set failing 0
set worst ""
set worst_pin ""
set worst_end ""
foreach path $paths {
  set slack [get_property $path slack]
  if { $slack eq "INF" } {
    continue
  }
  incr timed
  if { $slack < 0 } {
    incr failing
  }
  if { $worst eq "" || $slack < $worst } {
    set worst $slack
    set worst_end [get_property $path endpoint]
    set worst_pin [get_full_name $worst_end]
  }
}
set untimed [expr {[llength $scan_inputs] - $timed}]

set report [open $report_path w]
puts $report "corner fast"
puts $report "design $design"
puts $report "sdc $::env(REPORTS_SDC)"
puts $report "gates $gates"
puts $report "scan_inputs [llength $scan_inputs]"
puts $report "timed $timed"
puts $report "untimed $untimed"
puts $report "failing $failing"
puts $report "worst_hold [expr {$worst eq "" ? "none" : [format %.2f $worst]}] $worst_pin"
if { $worst_pin ne "" } {
  with_output_to_variable text [list report_checks -path_delay min -to $worst_end \
    -format full_clock_expanded]
  puts $report $text
}
puts $report "end"
close $report
