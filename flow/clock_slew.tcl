source [file join [file dirname [info script]] libraries.tcl]

set corner $::env(REPORTS_CORNER)
set mode $::env(REPORTS_MODE)
set spef $::env(REPORTS_SPEF)
set limit $::env(CLOCK_SLEW_LIMIT)
set report_path $::env(REPORTS_OUT)

# LIBRARIES, DESIGN AND CONSTRAINTS
if { $corner ni {SS TT FF} } {
  utl::error FLW 990 "clock_slew: corner $corner is none of SS, TT and FF"
}
if { $spef eq "" || ![file readable $spef] } {
  utl::error FLW 991 "clock_slew: no routed parasitics at '$spef'"
}
read_routed_timing $::env(LAYOUT_PLATFORM) $corner $::env(REPORTS_DATABASE) $spef $::env(REPORTS_SDC)
set block [ord::get_db_block]
set to_ps [expr {[sta::unit_scale time] / 1e-12}]

set report [open $report_path w]
puts $report "corner $corner"
puts $report "mode $mode [file tail $::env(REPORTS_SDC)]"
puts $report "database $::env(REPORTS_DATABASE)"
puts $report "parasitics $spef"
puts $report "limit $limit ps"
puts $report "rule a pin held by case analysis is read again with the mode's case analysis lifted"

# DRIVERS WITHOUT PARASITICS
# The timer still gives a slew on a net that the SPEF left out, from pin loads alone, so such a
# net is found here and every pin on it counts as unread.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
set expected [dict create]
set section ""
foreach line [split $annotation \n] {
  if { [regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count partial] } {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    dict set expected $section $count
  } elseif { $section ne "" && [regexp {^ (\S+)$} $line -> name] } {
    dict set unannotated [string map {\\ {}} $name] $section
    dict incr expected $section -1
  } elseif { [string trim $line] ne "" } {
    utl::error FLW 992 "clock_slew: unparsed annotation line '$line'"
  }
}
if { [dict size $expected] != 2 || [dict get $expected none] != 0 || [dict get $expected partial] != 0 } {
  utl::error FLW 993 "clock_slew: annotation report does not list the drivers it counts"
}

# CELL KINDS
# Taken from each cell's Liberty view. Registers and memories end the trace, a clock gate passes
# the clock from its clock pin to its output, and any other cell passes it from every input.
proc cell_kind { inst } {
  set kind [liberty_kind $inst]
  return [expr {$kind eq "flop" ? "register" : $kind}]
}

proc passes_clock { kind pin } {
  if { $kind in {buffer inverter logic} } {
    return 1
  }
  return [expr {$kind eq "gate" && [get_property [get_property $pin liberty_port] is_clock]}]
}

# TRACE
# From each clock's source through every net by connection. Each pin is kept with its kind and
# whether its net has parasitics.
set nets {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if { [llength $sources] == 0 } {
    utl::error FLW 994 "clock_slew: clock [get_name $clock] has no source"
  }
  foreach source $sources {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm ne "NULL" } {
      lappend nets [$bterm getNet]
    } else {
      lappend nets [[sta::sta_to_db_pin $source] getNet]
    }
  }
  puts $report "clock [get_name $clock] [get_full_name $sources]"
}

set traced [dict create]
set pins {}
while { [llength $nets] > 0 } {
  set nets [lassign $nets net]
  if { $net eq "NULL" || [dict exists $traced $net] } {
    continue
  }
  dict set traced $net 1
  set members {}
  set annotated 1
  foreach bterm [$net getBTerms] {
    set pin [sta::find_pin [$bterm getName]]
    lappend members [list $pin port]
    if { [$bterm getIoType] eq "INPUT" && [dict exists $unannotated [get_full_name $pin]] } {
      set annotated 0
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [sta::db_to_sta_pin $iterm]
    set kind [cell_kind $inst]
    lappend members [list $pin $kind]
    if { [$iterm isOutputSignal] } {
      if { [dict exists $unannotated [string map {\\ {}} [get_full_name $pin]]] } {
        set annotated 0
      }
      continue
    }
    if { [passes_clock $kind $pin] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  foreach member $members {
    lappend pins [concat $member $annotated]
  }
}

# READINGS
# A pin reads only with a clock arrival on both edges and a slew above zero on both. Without an
# arrival the timer still returns the slew that its driver would have had at rest, which is no
# reading.
proc is_number { value } {
  return [regexp {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $value]
}

proc read_slew { pin } {
  global to_ps
  if { [llength [get_property $pin clocks]] == 0 } {
    return "no_clock"
  }
  foreach edge {rise fall} {
    if { ![is_number [get_property $pin arrival_max_$edge]] } {
      return "no_arrival_$edge"
    }
    set slew [get_property $pin slew_max_$edge]
    if { ![is_number $slew] || $slew <= 0 } {
      return "no_slew_$edge"
    }
    lappend slews [expr {$slew * $to_ps}]
  }
  return $slews
}

set readings [dict create]
set unread [dict create]
foreach entry $pins {
  lassign $entry pin kind annotated
  if { $kind eq "unknown" } {
    dict set unread $pin [list $kind no_liberty_cell]
  } elseif { !$annotated } {
    dict set unread $pin [list $kind no_parasitics]
  } elseif { [llength [set reading [read_slew $pin]]] == 2 } {
    dict set readings $pin [list $kind {*}$reading]
  } else {
    dict set unread $pin [list $kind $reading]
  }
}

# PINS HELD BY CASE ANALYSIS
# A pin that the mode's case analysis keeps from its clock has no reading in this session. It is
# read again with every case analysis of the mode lifted, so that the clock passes it as it does
# whenever the mode lets the clock through, and counts as constant with that reading.
set constant [dict create]
set held [dict filter $unread script {pin value} {
  regexp {^no_(clock|arrival|slew)} [lindex $value 1]
}]
if { [dict size $held] > 0 } {
  set sdc_path [file rootname $report_path]_timer.sdc
  write_sdc -no_timestamp $sdc_path
  set sdc_file [open $sdc_path]
  set sdc_text [string map [list "\\\n" " "] [read $sdc_file]]
  close $sdc_file
  set lifted {}
  foreach line [split $sdc_text \n] {
    if { [regexp {^set_case_analysis \S+ \[(get_(ports|pins) \{[^\}]*\})\]$} $line -> command] } {
      set objects [eval $command]
      unset_case_analysis $objects
      foreach object $objects {
        lappend lifted [get_full_name $object]
      }
    } elseif { [string match *case_analysis* $line] } {
      utl::error FLW 995 "clock_slew: unparsed case analysis '$line'"
    }
  }
  puts $report "case_analysis_lifted [join $lifted]"
  dict for {pin value} $held {
    set reading [read_slew $pin]
    if { [llength $reading] == 2 } {
      dict set readings $pin [list [lindex $value 0] {*}$reading]
      dict set constant $pin 1
      dict unset unread $pin
    }
  }
}

# REPORT
set over 0
set worst {0.0 "" ""}
set worst_by_kind [dict create]
dict for {pin value} $readings {
  lassign $value kind rise fall
  set slew [expr {max($rise, $fall)}]
  set name [get_full_name $pin]
  if { [dict exists $constant $pin] } {
    puts $report [format "constant %s %s %.1f %.1f" $name $kind $rise $fall]
  }
  if { $slew > $limit } {
    incr over
    puts $report [format "over %s %s %.1f %.1f" $name $kind $rise $fall]
  }
  if { $slew > [lindex $worst 0] } {
    set worst [list $slew $name $kind]
  }
  if { ![dict exists $worst_by_kind $kind] || $slew > [lindex [dict get $worst_by_kind $kind] 0] } {
    dict set worst_by_kind $kind [list $slew $name]
  }
}
dict for {pin value} $unread {
  puts $report "unreadable [get_full_name $pin] [join $value]"
}

set by_kind {}
foreach kind [lsort [dict keys $worst_by_kind]] {
  lassign [dict get $worst_by_kind $kind] slew name
  lappend by_kind [format "%s %.1f ps at %s" $kind $slew $name]
}
set summary [format "summary %s %s: %d pins, %d read, %d over %s ps, %d constant, %d unreadable;\
  worst %.1f ps at %s (%s); worst by kind: %s" $corner $mode [llength $pins] [dict size $readings] \
  $over $limit [dict size $constant] [dict size $unread] {*}$worst [join $by_kind ", "]]
set failed [expr {$over > 0 || [dict size $unread] > 0 || [dict size $readings] == 0}]
set verdict [format "%s clock slew %s %s: %d over %s ps, %d unreadable" \
  [expr {$failed ? "FAIL" : "PASS"}] $corner $mode $over $limit [dict size $unread]]
puts $report $summary
puts $report $verdict
close $report
puts $summary
puts $verdict
exit $failed
