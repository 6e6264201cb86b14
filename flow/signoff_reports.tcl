set platform $::env(LAYOUT_PLATFORM)
set database $::env(REPORTS_DATABASE)
set corner $::env(REPORTS_CORNER)
set report_path $::env(REPORTS_OUT)
source [file join [file dirname [info script]] stage_groups.tcl]
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] broadcast.tcl]

# LIBRARIES AT THE CORNER
if { ![dict exists {slow SS fast FF} $corner] } {
  utl::error FLW 950 "signoff_reports: corner $corner is neither slow nor fast"
}
read_corner_libraries $platform [dict get {slow SS fast FF} $corner]
read_db $database
set block [ord::get_db_block]

# PARASITICS
# A SPEF named by REPORTS_SPEF is read as it is. A routed design without one is extracted with
# the platform's rules, and a design without wires gets placement estimates.
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
set spef [expr {[info exists ::env(REPORTS_SPEF)] ? $::env(REPORTS_SPEF) : ""}]
if { $spef ne "" } {
  set parasitics "spef $spef"
} elseif { $routed } {
  set spef [file dirname $report_path]/extracted_$corner.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  set parasitics "extracted $platform/rcx_patterns.rules"
} else {
  source $platform/setRC.tcl
  set parasitics "estimated placement"
}
proc annotate { spef } {
  if { $spef ne "" } {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
annotate $spef

# CONSTRAINTS
# The committed SDC is read with the tree marked as built, so its port delays count from the
# mean clock arrival. It sets port loads after the parasitics are in, which the timer takes only
# once they are read again. REPORTS_CLOCK_TREE=0 keeps the clocks ideal, for a placed design.
set tree [expr {[info exists ::env(REPORTS_CLOCK_TREE)] ? $::env(REPORTS_CLOCK_TREE) : 1}]
set ::clock_tree_built $tree
read_sdc $::env(REPORTS_SDC)
if { $tree } {
  set_propagated_clock [all_clocks]
}
annotate $spef

set report [open $report_path w]
puts $report "corner $corner"
puts $report "database $database"
puts $report "parasitics $parasitics"
puts $report "clocks [expr {$tree ? "propagated" : "ideal"}]"

# CELLS BY THRESHOLD VOLTAGE
# Taps, fillers and decaps hold no logic, and the filler step takes them from every Vt, so they
# are counted apart from the share.
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [$master isBlock] } {
    set kind macro
  } elseif { $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type] } {
    set kind physical
  } else {
    set kind logic
  }
  set vt -
  if { $kind ne "macro" } {
    set vt unknown
    if { [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix] } {
      set vt [dict get {SL SLVT L LVT R RVT} $suffix]
    }
  }
  dict incr counts "$kind $vt"
}
dict for {key count} $counts {
  puts $report "cells $key $count"
}

# BROADCAST REGISTERS AND CLONES
# The naming comes from the flow's settings. A clone is named after its register, so one pattern
# finds both.
set settings [dict create]
set config [open $::env(LAYOUT_CONFIG)]
foreach line [split [read $config] \n] {
  if { [regexp {^\s*export\s+(CLONE_\w+)\s*\??=\s*(.*?)\s*$} $line -> key value] } {
    dict set settings $key $value
  }
}
close $config
set clone_pattern [dict get $settings CLONE_PATTERN]
set copy_pattern [dict get $settings CLONE_COPY_PATTERN]

# Leaves are found through every buffer and inverter that Liberty marks so. A leaf in an instance
# of copy N counts for copyN, a scan input or scan_out for the chain, another port for the ports,
# and any other leaf for the shared logic.
set repeaters [dict create]
foreach cell [get_lib_cells */*] {
  if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
    dict set repeaters [get_name $cell] 1
  }
}

proc broadcast_leaves { net copy_pattern repeaters } {
  set leaves {}
  foreach bterm [$net getBTerms] {
    lappend leaves [expr {[string match scan_out* [$bterm getName]] ? "scan" : "port"}]
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [dict exists $repeaters [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend leaves {*}[broadcast_leaves [$output getNet] $copy_pattern $repeaters]
        }
      }
      continue
    }
    if { [[$iterm getMTerm] getName] eq "SI" } {
      lappend leaves scan
    } elseif { [set owner [cell_copy $inst $copy_pattern]] ne "" } {
      lappend leaves $owner
    } else {
      lappend leaves shared
    }
  }
  return $leaves
}

foreach inst [$block getInsts] {
  if { ![string match $clone_pattern [$inst getName]] || ![[$inst getMaster] isSequential] } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set role [expr {[regexp {_clone[0-9]*_[0-9]+$} $name] ? "clone" : "register"}]
  set groups [dict create]
  set direct 0
  foreach pin {Q QN} {
    set output [$inst findITerm $pin]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set net [$output getNet]
    incr direct [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      incr direct [$iterm isInputSignal]
    }
    foreach leaf [broadcast_leaves $net $copy_pattern $repeaters] {
      dict incr groups $leaf
    }
  }
  puts $report "broadcast $name $role $direct [join [lmap {group count} $groups {list $group=$count}]]"
}

# PIPELINE STAGES
dict for {key value} [pipeline_stages $block] {
  lassign $value count failing worst gates
  puts $report "stage $key $count $failing [expr {$worst eq "INF" ? "INF" : [format %.1f $worst]}] $gates"
}
lassign [gate_enables $block] count failing worst
puts $report "gates $count $failing [expr {$worst eq "INF" ? "INF" : [format %.1f $worst]}]"

# CLOCK ARRIVAL AT THE REGISTERS
# Each register's arrival is taken midway between its early and late latency of the rising edge,
# as the SDC's mean arrival takes it. Macros and clock gates are no sinks of the tree and stay out
# of the mean. The pin property reads wrongly on an ideal clock, so the arrival report is parsed.
proc clock_arrival { pin clock } {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  set times [string range $text [expr {$at + [string length $head]}] end]
  if { $at < 0 || [scan $times %f:%f early late] != 2 } {
    utl::error FLW 952 "signoff_reports: no rising arrival of [get_name $clock] at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2 - [sta::time_sta_ui [lindex [$clock waveform] 0]]}]
}

proc is_tree_sink { pin } {
  set inst [get_property $pin instance]
  if { [get_property $inst is_macro] } {
    return 0
  }
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    if { [sta::is_clock $output] } {
      return 0
    }
  }
  return 1
}

foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if { [is_tree_sink $pin] } {
      lappend arrivals [clock_arrival $pin $clock]
    }
  }
  if { [llength $arrivals] == 0 } {
    utl::error FLW 953 "signoff_reports: [get_name $clock] reaches no register"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "clock %s %.1f %d %.2f %.2f %.2f" [get_name $clock] \
    [get_property $clock period] [llength $arrivals] $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# PORT REGISTERS
# An input port counts where its paths start on a clock, which leaves out the clocks, the resets
# (bounded by set_max_delay alone) and the ports that reach nothing.
set port_registers [dict create]
set clocked {}
foreach port [get_ports -filter "direction == input"] {
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 1]
  if { [llength $ends] == 0 } {
    puts $report "port [get_full_name $port] input unreached"
  } elseif { [get_property $ends startpoint_clock] eq "" } {
    puts $report "port [get_full_name $port] input unclocked"
  } else {
    lappend clocked $port
  }
}
foreach end [find_timing_paths -from $clocked -path_delay max -group_path_count 1000000 \
               -endpoint_path_count 1] {
  set pin [get_property $end endpoint_clock_pin]
  set label [get_full_name [get_property $end endpoint]]
  if { $pin eq "" } {
    puts $report "port_path $label input feedthrough"
  } elseif { ![is_tree_sink $pin] } {
    puts $report "port_path $label input [get_name [get_property $end endpoint_clock]] no_register"
  } else {
    dict set port_registers $pin [list [get_name [get_property $end endpoint_clock]] input]
  }
}

# The top cell stands for the input ports among the startpoints of the outputs.
set outputs [get_ports -filter "direction == output"]
foreach cell [get_fanin -to $outputs -flat -startpoints_only -only_cells -trace_arcs enabled] {
  if { [get_full_name $cell] eq "" } {
    continue
  }
  set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
  set ends {}
  if { $pin ne "" } {
    set ends [find_timing_paths -from $pin -to $outputs -path_delay max -group_path_count 1]
  }
  if { [llength $ends] == 0 || [get_property $ends startpoint_clock] eq "" } {
    puts $report "port_path [get_full_name $cell] output untimed"
    continue
  }
  set clock [get_name [get_property $ends startpoint_clock]]
  if { ![is_tree_sink $pin] } {
    puts $report "port_path [get_full_name $pin] output $clock no_register"
  } elseif { [dict exists $port_registers $pin] } {
    dict set port_registers $pin [list $clock both]
  } else {
    dict set port_registers $pin [list $clock output]
  }
}

dict for {pin value} $port_registers {
  lassign $value clock direction
  puts $report [format "port_register %s %s %s %.2f" $clock $direction \
    [string map {\\ {}} [get_full_name [get_property $pin instance]]] \
    [clock_arrival $pin [get_clocks $clock]]]
}
puts $report "end"
close $report
