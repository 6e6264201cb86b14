# TAP BALANCE
# The builder balances the registers below each tap but not one tap against another, and a tap
# with many sinks or nested gates ends deeper than one with few. Each tap's mean register
# arrival is brought within CLOCK_BALANCE_TOLERANCE of the latest tap's, or within half a
# buffer's delay, by delay buffers in front of the tap, placed beside it.
set prefix $::env(CLOCK_SPINE_PREFIX)
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set delay_cell $::env(CLOCK_BALANCE_CELL)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc balance_sinks { net } {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_lib_cells -of_objects $cell]
    if { [get_property $master is_buffer] || [get_property $master is_inverter] } {
      set output [get_pins -of_objects $cell -filter "direction == output"]
    } elseif { [string match $::env(CLOCK_GATE_PATTERN) [get_property $cell ref_name]] } {
      set output [get_pins [get_full_name $cell]/GCLK]
    } else {
      lappend sinks $pin
      continue
    }
    set sinks [concat $sinks [balance_sinks [get_nets -of_objects $output]]]
  }
  return $sinks
}

proc balance_mean { tap } {
  set sum 0.0
  set count 0
  foreach pin [balance_sinks [get_nets -of_objects [get_pins [get_full_name $tap]/Y]]] {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || $arrival < -1e6 } {
      utl::error FLW 975 "clock balance: no arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 976 "clock balance: [get_full_name $tap] reaches no register"
  }
  return [expr {$sum / $count}]
}

set taps [lsort -dictionary [get_cells ${prefix}_tap_*]]
if { [llength $taps] == 0 } {
  utl::error FLW 977 "clock balance: no taps named ${prefix}_tap_*"
}
set means [dict create]
foreach tap $taps {
  dict set means [get_full_name $tap] [balance_mean $tap]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]

# The earliest tap first, so that the delay of one buffer is known before a tap that needs less
# than one.
set step 0.0
foreach {name before} [lsort -real -stride 2 -index 1 $means] {
  set tap [get_cells $name]
  set added 0
  set mean $before
  while { $latest - $mean > max($tolerance, $step / 2.0) } {
    set input [get_pins $name/A]
    set feed [get_full_name [get_nets -of_objects $input]]
    unset_dont_touch [list $name $feed]
    set location [[[ord::get_db_block] findInst $name] getLocation]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $input \
      -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
      -buffer_name ${name}_delay -net_name ${name}_delay_clock]
    estimate_parasitics -placement
    set step [expr {[balance_mean $tap] - $mean}]
    if { $step <= 0.0 } {
      utl::error FLW 978 "clock balance: a delay buffer before $name added no delay"
    }

    # The first buffer tells the step. One that leaves the tap farther from the latest than
    # it was is taken out again.
    if { abs($latest - $mean - $step) > $latest - $mean } {
      set buffer_name [get_full_name $buffer]
      if { $buffer_name eq "" } {
        utl::error FLW 979 "clock balance: the delay buffer before $name has no name"
      }
      remove_buffers $buffer_name
      set_dont_touch [list $name $feed]
      estimate_parasitics -placement
      break
    }
    set_dont_touch [list $name $feed [get_full_name $buffer]]
    set mean [expr {$mean + $step}]
    incr added
  }
  puts [format "clock_balance: %s mean arrival %.1f ps, %d delay buffers, now %.1f ps (latest %.1f)" \
    $name $before $added $mean $latest]
}
detailed_placement
