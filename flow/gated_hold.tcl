set platform $::env(LAYOUT_PLATFORM)
set design $::env(REPORTS_DESIGN)
set report_path $::env(REPORTS_OUT)
set sdc $::env(REPORTS_SDC)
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
# has set the port loads. A warning while the SDC is read fails the check, because a constraint
# that matches nothing only warns.
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_failed [catch { read_sdc $sdc } sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if { $sdc_failed } {
  utl::error FLW 971 "gated_hold: $sdc does not read: $sdc_error"
}
set sdc_warnings [regexp -all -inline -line {^.*\m(?:WARNING|ERROR|Warning|Error)\M.*$} $sdc_messages]
if { [llength $sdc_warnings] > 0 } {
  utl::error FLW 972 "gated_hold: $sdc gives warnings: [join $sdc_warnings {; }]"
}
set_propagated_clock [all_clocks]
read_spef $spef

# FLOPS BEHIND THE CLOCK GATES
# Each gate's GCLK, the RTL's own gates and their copies included, is followed through the
# tree's buffers and inverters to the scan flops.
set repeaters [dict create]
foreach cell [get_lib_cells */*] {
  if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
    dict set repeaters [get_name $cell] 1
  }
}

set gates 0
set scan_inputs {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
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
  utl::error FLW 970 "gated_hold: $gates clock gates, [llength $scan_inputs] scan flops behind them"
}

# HOLD AND SETUP ON THE SCAN INPUTS
# A scan input counts as timed with a finite slack on both checks. The timer frees one search's
# paths when the next starts, so each check's paths are read before the next search.
set count [llength $scan_inputs]
set checked [dict create]
set failing [dict create]
foreach check {hold setup} delay {min max} {
  set worst($check) ""
  set worst_end($check) ""
  foreach path [find_timing_paths -to $scan_inputs -path_delay $delay -group_path_count $count \
                  -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $slack eq "INF" } {
      continue
    }
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    dict set checked "$check $name" 1
    if { $check eq "hold" && $slack < 0 } {
      dict set failing $name 1
    }
    if { $worst($check) eq "" || $slack < $worst($check) } {
      set worst($check) $slack
      set worst_end($check) $endpoint
    }
  }
}
set untimed {}
foreach pin $scan_inputs {
  set name [get_full_name $pin]
  if { ![dict exists $checked "hold $name"] || ![dict exists $checked "setup $name"] } {
    lappend untimed $name
  }
}
set timed [expr {$count - [llength $untimed]}]

# REPORT
set report [open $report_path w]
puts $report "corner fast"
puts $report "design $design"
puts $report "sdc $sdc"
puts $report "gates $gates"
puts $report "scan_inputs $count"
puts $report "timed $timed"
puts $report "untimed [llength $untimed]"
puts $report "failing [dict size $failing]"
foreach check {hold setup} {
  if { $worst($check) eq "" } {
    puts $report "worst_$check none"
  } else {
    puts $report [format "worst_%s %.2f %s" $check $worst($check) [get_full_name $worst_end($check)]]
  }
}
foreach name [lrange $untimed 0 9] {
  puts $report "untimed_pin $name"
}
if { $worst_end(hold) ne "" } {
  with_output_to_variable text [list report_checks -path_delay min -to $worst_end(hold) \
    -format full_clock_expanded]
  puts $report $text
}
if { [llength $untimed] > 0 || [dict size $failing] > 0 } {
  set verdict "FAIL gated hold: [llength $untimed] of $count scan inputs untimed,\
    [dict size $failing] failing hold"
} else {
  set verdict "PASS gated hold: $count scan inputs behind $gates gates timed, none failing hold"
}
puts $report $verdict
close $report
if { [string match FAIL* $verdict] } {
  utl::error FLW 973 "gated_hold: $verdict"
}
