source [file join [file dirname [info script]] libraries.tcl]

set corner $::env(COUNT_CORNER)
set database $::env(COUNT_DATABASE)
set spef $::env(COUNT_SPEF)
set sdc $::env(COUNT_SDC)
set ports $::env(COUNT_CLOCKS)
set report_path $::env(COUNT_OUT)

# LIBRARIES, DESIGN AND CONSTRAINTS
if { $corner ni {SS TT FF} } {
  utl::error FLW 1001 "tree_count: corner $corner is none of SS, TT and FF"
}
foreach path [list $database $spef $sdc] {
  if { ![file readable $path] } {
    utl::error FLW 1002 "tree_count: cannot read $path"
  }
}
read_routed_timing $::env(LAYOUT_PLATFORM) $corner $database $spef $sdc
set block [ord::get_db_block]
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set dbu [$block getDefUnits]

set report [open $report_path w]
puts $report "corner $corner"
puts $report "database $database"
puts $report "parasitics $spef"
puts $report "constraints $sdc"
set die [$block getDieArea]
puts $report [format "die %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# DRIVERS WITHOUT PARASITICS
# Without parasitics the timer still gives an arrival from pin loads alone, so every load pin of
# a clock net whose driver the SPEF left out counts as unread.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
set listed 0
set counted 0
foreach line [split $annotation \n] {
  if { [regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count] } {
    incr counted $count
  } elseif { [regexp {^ (\S+)$} $line -> name] } {
    dict set unannotated [string map {\\ {}} $name] 1
    incr listed
  } elseif { [string trim $line] ne "" } {
    utl::error FLW 1003 "tree_count: unparsed annotation line '$line'"
  }
}
if { $listed != $counted } {
  utl::error FLW 1004 "tree_count: annotation report lists $listed of $counted drivers"
}


proc is_clock_pin { iterm } {
  set port [get_property [sta::db_to_sta_pin $iterm] liberty_port]
  return [expr {$port ne "" && [get_property $port is_clock]}]
}

# Arrival of the clock edge that the pin sees, midway between early and late, so the derates
# cancel. Behind an odd number of inverters the pin rises on the source's falling edge.
proc clock_arrival { pin clock inverted } {
  global to_ps
  if { $clock ni [lmap found [get_property $pin clocks] { get_name $found }] } {
    return no_clock
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $late $early] {
    if { ![regexp {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $value] } {
      return no_arrival
    }
  }
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] $inverted]]
  return [format %.2f [expr {(($late + $early) / 2 - $edge) * $to_ps}]]
}

proc location { inst } {
  global dbu
  set box [$inst getBBox]
  return [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc clean { name } {
  return [string map {\\ {}} $name]
}

# TRACE
# From each clock port through buffers, inverters and clock gates by connection. Each net is kept
# with its depth (tree cells above it) and its inversion. Flops and macros end the trace at their
# clock pins, and anything else that a clock net reaches is a stray load.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set unread 0
set stray 0
foreach port $ports {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    utl::error FLW 1005 "tree_count: no port $port in the database"
  }
  if { [$bterm getNet] eq "NULL" } {
    utl::error FLW 1006 "tree_count: port $port has no net"
  }
  if { [llength [get_clocks -quiet $port]] == 0 } {
    utl::error FLW 1007 "tree_count: the constraints define no clock $port"
  }
  puts $report "clock $port"
  set sinks 0
  set queue [list [list [$bterm getNet] 0 0]]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry net depth inverted
    if { [dict exists $seen $net] } {
      utl::error FLW 1008 "tree_count: net [clean [$net getName]] of $port is reached twice"
    }
    dict set seen $net 1

    # Routed length by layer, without the router's patches. The pins of a net without wires count
    # as unread, as do those of a net without parasitics.
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      puts $report "unrouted $port [clean [$net getName]]"
    } else {
      set lengths [dict create]
      $shapes begin $wire
      while { [$shapes next $shape] } {
        if { ![$shape isVia] && ![$shapes isPatch] } {
          dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
        }
      }
      dict for {layer length} $lengths {
        puts $report [format "wire %s %s %s %.3f" $port [clean [$net getName]] $layer \
          [expr {double($length) / $dbu}]]
      }
    }

    foreach other [$net getBTerms] {
      if { $other ne $bterm } {
        puts $report "stray $port port [$other getName]"
        incr stray
      }
    }
    set bare [expr {$wire eq "NULL" || ($net eq [$bterm getNet] && [dict exists $unannotated $port])}]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal]
           && [dict exists $unannotated [clean [get_full_name [sta::db_to_sta_pin $iterm]]]] } {
        set bare 1
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name [clean [$inst getName]]
      if { $bare } {
        set reason [expr {$wire eq "NULL" ? "no_wire" : "no_parasitics"}]
        puts $report "unread $port $name/[[$iterm getMTerm] getName] $reason"
        incr unread
      }
      set master [[$inst getMaster] getName]
      set kind [liberty_kind $inst]
      set pin [sta::db_to_sta_pin $iterm]
      set level [expr {$depth + 1}]
      if { $kind in {buffer inverter} } {
        puts $report "cell $port $name $master $kind $level [location $inst]"
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [list [$output getNet] $level [expr {$inverted ^ ($kind eq "inverter")}]]
          }
        }
      } elseif { $kind eq "gate" && [is_clock_pin $iterm] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            break
          }
        }
        set input_arrival [clock_arrival $pin $port $inverted]
        set output_arrival [clock_arrival [sta::db_to_sta_pin $output] $port $inverted]
        puts $report "gate $port $name $master $level [location $inst] $input_arrival $output_arrival"
        if { ![string is double $input_arrival] || ![string is double $output_arrival] } {
          incr unread
        }
        if { [$output getNet] ne "NULL" } {
          lappend queue [list [$output getNet] $level $inverted]
        }
      } elseif { $kind in {flop macro} && [is_clock_pin $iterm] } {
        set arrival [clock_arrival $pin $port $inverted]
        puts $report "sink $port $name $master $kind $depth [location $inst] $arrival"
        incr sinks
        if { ![string is double $arrival] } {
          incr unread
        }
      } else {
        puts $report "stray $port $kind $name/[[$iterm getMTerm] getName]"
        incr stray
      }
    }
  }
  if { $sinks == 0 } {
    puts $report "stray $port none no_sink"
    incr stray
  }
}

set failed [expr {$unread > 0 || $stray > 0}]
puts $report "end $unread unread $stray stray"
close $report
if { $failed } {
  puts "FAIL tree_count $corner: $unread pins unread, $stray stray loads, see $report_path"
} else {
  puts "PASS tree_count $corner: $report_path"
}
exit $failed
