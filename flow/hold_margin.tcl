source [file join [file dirname [info script]] libraries.tcl]

set platform $::env(LAYOUT_PLATFORM)
set corner $::env(HOLD_MARGIN_CORNER)
set database $::env(HOLD_MARGIN_DATABASE)
set constraints $::env(HOLD_MARGIN_SDC)
set parasitics $::env(HOLD_MARGIN_PARASITICS)
set report_path $::env(HOLD_MARGIN_OUT)

# LIBRARIES, DESIGN AND CONSTRAINTS
if { $corner ni {SS TT FF} } {
  utl::error FLW 1101 "hold_margin: corner $corner is none of SS, TT and FF"
}
set inputs [list $database $constraints]
if { $parasitics ni {placement global_routing} } {
  lappend inputs $parasitics
}
foreach path $inputs {
  if { ![file readable $path] } {
    utl::error FLW 1102 "hold_margin: cannot read $path"
  }
}

# The flow writes its SDC with both corners loaded, so set_driving_cell names the SS library.
# A session of one corner has no such library, so the name is changed to this corner's in a
# copy. The project's own SDC files source their neighbours and are read where they stand.
set sdc $constraints
set stream [open $sdc r]
set text [read $stream]
close $stream
set library_pattern {(-library \S+?)_(SS|TT|FF)_}
if { [regexp $library_pattern $text] } {
  set sdc [file rootname $report_path]_$corner.sdc
  set stream [open $sdc w]
  puts -nonewline $stream [regsub -all $library_pattern $text "\\1_${corner}_"]
  close $stream
}

if { $parasitics in {placement global_routing} } {
  read_corner_libraries $platform $corner
  read_db $database
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  if { $parasitics eq "placement" } {
    # As in the tree step, clock wires are priced on M4.
    set_wire_rc -clock -layer M4
  }
  estimate_parasitics -$parasitics
} else {
  read_routed_timing $platform $corner $database $parasitics $sdc
}

# DRIVERS WITHOUT PARASITICS
# Open outputs (spare gates, unused macro read bits) have no wires and so no parasitics. A hold
# path through any driver without parasitics would be timed on pin loads alone, so such a path
# fails the session.
set unannotated [dict create]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counted 0
foreach line [split $annotation \n] {
  if { [regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count] } {
    incr counted $count
  } elseif { [regexp {^ (\S+)$} $line -> name] } {
    dict set unannotated [string map {\\ {}} $name] 1
  } elseif { [string trim $line] ne "" } {
    utl::error FLW 1103 "hold_margin: unparsed annotation line '$line'"
  }
}
if { [dict size $unannotated] != $counted } {
  utl::error FLW 1107 "hold_margin: annotation report lists [dict size $unannotated] of $counted drivers"
}

set report [open $report_path w]
puts $report "corner $corner"
puts $report "database $database"
puts $report "parasitics $parasitics"
puts $report "constraints $constraints"
puts $report [format "worst_hold %.4f" [sta::worst_slack -min]]
puts $report "unannotated $counted"

# CELLS
# Every cell with a Liberty view, so that the paths of two sessions can be compared by name.
proc cell_kind { cell } {
  set master [get_property $cell liberty_cell]
  if { $master in {"" NULL} } {
    return ""
  }
  foreach {property kind} {is_clock_gate gate is_memory macro is_macro macro is_sequential flop} {
    if { [get_property $master $property] } {
      return $kind
    }
  }
  return logic
}

set kinds [dict create]
foreach cell [get_cells *] {
  set kind [cell_kind $cell]
  if { $kind ne "" } {
    set name [get_full_name $cell]
    dict set kinds $name $kind
    puts $report "cell $name [get_property $cell ref_name]"
  }
}

# HOLD AT EVERY ENDPOINT
# The worst hold path of each endpoint gives its slack, the arrival at its startpoint and at the
# endpoint, the required time and the cells it passes. An endpoint without a hold path, such as
# an input port, a scan enable pin, a synchronizer's first stage or an open output, is listed as
# untimed. Such a pin can still carry a finite slack_min, the slack of paths through it, so each
# one is searched again on its own in case the search over all endpoints left its path out.
set paths [dict create]
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  dict set paths [get_full_name [get_property $path_end endpoint]] $path_end
}

set timed 0
set untimed 0
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  if { [get_property $pin is_port] } {
    set kind port
    set master [get_property $pin direction]
    set lib_pin port
  } else {
    set cell [get_full_name [$pin instance]]
    set kind [dict get $kinds $cell]
    set master [get_property [$pin instance] ref_name]
    set lib_pin [get_property $pin lib_pin_name]
  }
  if { ![dict exists $paths $name] } {
    if { [llength [find_timing_paths -path_delay min -to $pin]] > 0 } {
      utl::error FLW 1104 "hold_margin: the search for every endpoint left out the hold path to $name"
    }
    puts $report "untimed $name $kind $master $lib_pin"
    incr untimed
    continue
  }
  set path_end [dict get $paths $name]
  set slack [get_property $path_end slack]
  set pin_slack [get_property $pin slack_min]
  if { ![string is double -strict $slack] || ![string is double -strict $pin_slack]
       || abs($slack - $pin_slack) > 0.001 } {
    utl::error FLW 1105 "hold_margin: $name has a path slack of $slack and a pin slack of $pin_slack"
  }
  set points [get_property $path_end points]
  set launch [get_property [lindex $points 0] arrival]
  set cells {}
  foreach point $points {
    set point_pin [get_property $point pin]
    if { [get_property $point_pin is_port] } {
      continue
    }
    if { [dict exists $unannotated [get_full_name $point_pin]] } {
      utl::error FLW 1108 \
        "hold_margin: the hold path to $name passes [get_full_name $point_pin], which has no parasitics"
    }
    set point_cell [get_full_name [$point_pin instance]]
    if { $point_cell ne [lindex $cells end] } {
      lappend cells $point_cell
    }
  }
  if { [llength $cells] == 0 } {
    set cells -
  }
  puts $report [format "endpoint %s %s %s %s %.4f %.4f %.4f %.4f %s %s" $name $kind $master $lib_pin \
    $slack $launch [get_property $path_end arrival] [get_property $path_end required] \
    [get_full_name [get_property $path_end startpoint]] [join $cells ,]]
  incr timed
}
puts $report "end $timed timed $untimed untimed"
close $report
if { $timed == 0 } {
  utl::error FLW 1106 "hold_margin: no endpoint has a hold check"
}
puts "PASS hold_margin $corner: $timed timed, $untimed untimed endpoints in $report_path"
