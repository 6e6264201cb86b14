source [file join [file dirname [info script]] handoff_libraries.tcl]
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set spef $::env(HANDOFF_SPEF)
set report $::env(HANDOFF_REPORT)
set paths $::env(HANDOFF_PATHS)

# DESIGN AND CONSTRAINTS
# The mode's SDC as sign-off reads it, with the tree built.
read_routed_timing $::env(LAYOUT_PLATFORM) [handoff_process $corner] $::env(HANDOFF_DATABASE) \
  $spef $::env(HANDOFF_SDC)

# PATH GROUPS
set core [all_registers -clock core_clk]
set fabric [all_registers -clock fab_clk]
set groups [dict create \
  core [list -from $core -to $core] \
  fabric [list -from $fabric -to $fabric] \
  ports_in [list -from [all_inputs -no_clocks]] \
  ports_out [list -to [all_outputs]] \
  crossing_to_core [list -from $fabric -to $core] \
  crossing_to_fabric [list -from $core -to $fabric]]

set summary [open $::env(HANDOFF_SUMMARY) w]
set text [open $report w]
puts $text "Lanai-DBF timing, mode $mode, corner $corner, [file tail $::env(HANDOFF_SDC)], parasitics [file tail $spef]"
close $text

# CLOCKS
report_clock_latency -digits 1 >> $report
foreach clock [all_clocks] {
  puts $summary [format "clock %s %s %s %.1f %.1f" $corner $mode [get_name $clock] \
    [get_property $clock period] [mean_clock_arrival [get_name $clock]]]
}

proc worst { ends } {
  set slacks [lmap end $ends {get_property $end slack}]
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
}

# WORST PATHS BY GROUP
foreach {check delay} {setup max hold min} {
  dict for {group selection} $groups {
    set text [open $report a]
    puts $text "\n==== $check, $group ===="
    close $text
    set ends [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1]
    if { [llength $ends] == 0 } {
      puts $summary "group $corner $mode $check $group none 0 0.0"
      set text [open $report a]
      puts $text "no constrained path"
      close $text
      continue
    }
    set failing [find_timing_paths {*}$selection -path_delay $delay -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1]
    set total [expr {[llength $failing] ? [tcl::mathop::+ {*}[lmap end $failing {get_property $end slack}]] : 0.0}]
    puts $summary [format "group %s %s %s %s %.1f %d %.1f" $corner $mode $check $group [worst $ends] \
      [llength $failing] $total]
    report_checks {*}$selection -path_delay $delay -group_path_count $paths -endpoint_path_count 1 \
      -sort_by_slack -format full_clock_expanded -fields {slew capacitance} -digits 1 >> $report
  }

  # Every path of the mode, whatever its group, so nothing outside the groups goes unseen.
  set ends [find_timing_paths -path_delay $delay -group_path_count 1]
  set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  set total [expr {[llength $failing] ? [tcl::mathop::+ {*}[lmap end $failing {get_property $end slack}]] : 0.0}]
  puts $summary [format "group %s %s %s all %.1f %d %.1f" $corner $mode $check [worst $ends] \
    [llength $failing] $total]
}
puts $summary "end"
close $summary
