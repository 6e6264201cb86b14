source [file join [file dirname [info script]] handoff_libraries.tcl]
set platform $::env(LAYOUT_PLATFORM)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
read_corner_libraries $platform [handoff_process $corner]
read_db $::env(HANDOFF_DATABASE)

# PARASITICS
set spef $out/lanai_dbf_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# CONSTRAINTS
# The functional SDC without its port drivers, so that no arc carries the driving cell's delay.
# The tree stands, so the port delays count from the mean clock arrival. The SDC sets port loads,
# which the timer takes only once the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# TIMING MODEL
write_timing_model -library_name lanai_dbf_$corner -cell_name lanai_dbf $out/lanai_dbf_$corner.lib

# PROBE PATHS
# The same ports are timed again through the model by the Liberty check. Both sides see an ideal
# clock edge at the clock port, the port delay at 0 against it, no uncertainty and the same load.
set probes [open $out/work/probes_$corner.txt w]
puts $probes "corner $corner"
set_clock_uncertainty 0 [all_clocks]
foreach {port clock} $::env(HANDOFF_PROBES) {
  set object [get_ports $port]
  if { [get_property $object direction] eq "input" } {
    unset_input_delay -clock $clock $object
    set_input_delay 0 -clock $clock $object
  } else {
    unset_output_delay -clock $clock $object
    set_output_delay 0 -clock $clock $object
    set_load $::env(HANDOFF_PROBE_LOAD) $object
  }
}
read_spef $spef
foreach {port clock} $::env(HANDOFF_PROBES) {
  set object [get_ports $port]
  set through [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set ends [find_timing_paths $through $object -path_delay $delay -group_path_count 1]
    if { [llength $ends] != 1 } {
      utl::error FLW 964 "handoff: no single $delay path $through $port"
    }
    puts $probes [format "probe %s %s %s %.1f %s %.3f" $port [get_property $object direction] \
      $clock [get_property [get_clocks $clock] period] $delay [get_property $ends slack]]
  }
}
puts $probes "load $::env(HANDOFF_PROBE_LOAD)"
puts $probes "end"
close $probes
