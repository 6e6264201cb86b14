set platform $::env(LAYOUT_PLATFORM)
set database $::env(POWER_DATABASE)
set spef $::env(POWER_SPEF)
set activity $::env(POWER_ACTIVITY)
set out $::env(POWER_OUT)
source [file join [file dirname [info script]] libraries.tcl]

# DESIGN AT TT
read_corner_libraries $platform TT
read_db $database
read_spef $spef
source $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# WORKLOAD ACTIVITY
# Every pin of a net gets the net's toggles per ns and share of time high from the workload run.
# The simulator's SAIF names the flat netlist's nets with escaped dots, which read_saif does not
# match, so the nets come as a table.
set_cmd_units -time ns
set densities [dict create]
set file [open $activity]
while { [gets $file line] >= 0 } {
  lassign [split $line \t] name density duty
  dict set densities $name [list $density $duty]
}
close $file
set annotated 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if { ![dict exists $densities $name] } {
    continue
  }
  lassign [dict get $densities $name] density duty
  set pins [get_pins -quiet -of_objects $net]
  if { [llength $pins] > 0 } {
    set_power_activity -pins $pins -density $density -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { [get_property $port direction] eq "input" && [dict exists $densities $name] } {
    lassign [dict get $densities $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
set nets [llength [get_nets *]]
puts "NETS ANNOTATED $annotated OF $nets"
if { $annotated < 0.99 * $nets } {
  utl::error FLW 980 "clock_gating_power: $annotated of $nets nets have workload activity"
}

proc write_instances { path } {
  set table [open $path w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$power] \t]
  }
  close $table
}

# AS RUN
report_power
write_instances $out/as_run.tsv

# CLOCK ALONE
# Every flop keeps its clock, while D, SE, SI and QN stand still. What a flop then draws inside
# is the power of its clock pin, and the difference to the run above is its data power.
set still 0
foreach inst [get_cells -hierarchical *] {
  if { ![string match {*DF*} [get_property $inst ref_name]] } {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin lib_pin_name] in {D SE SI QN} } {
      set_power_activity -pins $pin -activity 0 -duty 0.5
      incr still
    }
  }
}
puts "PINS HELD STILL $still"
report_power
write_instances $out/clock_alone.tsv
