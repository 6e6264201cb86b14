# POWER BEFORE AND AFTER THE RECOVERY PASS
# The pass changes only threshold voltages, whose twins have the same footprint and pins, so the
# database before it is the one after it with each listed cell given its old master again. Both
# are reported in one session at one corner on the same extracted wires.
source [file join [file dirname [info script]] libraries.tcl]
set platform $::env(LAYOUT_PLATFORM)
set out [open $::env(RECOVER_OUT) w]

read_corner_libraries $platform $::env(RECOVER_PROCESS)
read_db $::env(RECOVER_DATABASE)
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(RECOVER_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# ACTIVITY
# Inputs toggle RECOVER_ACTIVITY times per core_clk period, half the time high, and the clocks at
# their own periods. scan_en and scan_mode are held at 0 by the constraints.
set_power_activity -input -activity $::env(RECOVER_ACTIVITY) -duty 0.5 -clock core_clk
puts $out "activity inputs $::env(RECOVER_ACTIVITY) per core_clk period, corner $::env(RECOVER_PROCESS)"

# CHANGES OF THE PASS
set changes {}
set kinds {flop 0 hold_buffer 0 logic 0}
if {$::env(RECOVER_CHANGES) ne ""} {
  set file [open $::env(RECOVER_CHANGES)]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {$line eq "" || [string match #* $line]} continue
    # Split, not read as a list, which would drop the backslashes of escaped names.
    set fields [split $line " "]
    if {[llength $fields] != 4 || ![dict exists $kinds [lindex $fields 3]]} {
      utl::error FLW 971 "$::env(RECOVER_CHANGES):$number: unparsed line '$line'"
    }
    lassign $fields name old new kind
    set cell [get_cells -quiet $name]
    if {$cell eq "" || [get_property $cell ref_name] ne $new} {
      utl::error FLW 972 "$::env(RECOVER_CHANGES):$number: $name is not a $new in the database"
    }
    lappend changes [list $cell $old $kind]
    dict incr kinds $kind
  }
  close $file
}
puts $out "changed [llength $changes] flop [dict get $kinds flop] hold_buffer [dict get $kinds hold_buffer] logic [dict get $kinds logic]"

# POWER
# Standard cells are the total less the macros. Each kind sums its changed cells alone.
proc report_state {out state changes} {
  set corner [sta::cmd_corner]
  lassign [sta::design_power $corner] internal switching leakage total
  set macro [lindex [sta::design_power $corner] 19]
  puts $out [format "%s total %.3f macro %.3f cells %.3f internal %.3f switching %.3f leakage %.4f mW" \
    $state [expr {1e3 * $total}] [expr {1e3 * $macro}] [expr {1e3 * ($total - $macro)}] \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]
  foreach {group index} {sequential 7 combinational 11 clock 15} {
    puts $out [format "%s group %s %.3f mW" $state $group [expr {1e3 * [lindex [sta::design_power $corner] $index]}]]
  }
  set sums {flop 0 hold_buffer 0 logic 0}
  foreach change $changes {
    lassign $change cell old kind
    dict set sums $kind [expr {[dict get $sums $kind] + [lindex [sta::instance_power $cell $corner] 3]}]
  }
  dict for {kind sum} $sums {
    puts $out [format "%s kind %s %.3f mW" $state $kind [expr {1e3 * $sum}]]
  }
  puts $out [format "%s setup %.2f hold %.2f ps" $state [worst_slack -max] [worst_slack -min]]
}

report_state $out after $changes
report_power

# BEFORE THE PASS
suppress_message LPN 157
foreach change $changes {
  lassign $change cell old kind
  replace_cell $cell $old
}
report_state $out before $changes
report_power
puts $out end
close $out
