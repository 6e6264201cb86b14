source [file join [file dirname [info script]] libraries.tcl]

set database $::env(COUNT_DATABASE)
set hold_pattern $::env(COUNT_HOLD_PATTERN)
set spare_prefix $::env(COUNT_SPARE_PREFIX)
set holds_only [expr {[info exists ::env(COUNT_HOLDS_ONLY)] && $::env(COUNT_HOLDS_ONLY)}]
set report_path $::env(COUNT_OUT)

# LIBRARIES AND DESIGN
# Liberty only tells the cell kinds here, so one corner serves.
if { ![file readable $database] } {
  utl::error FLW 1011 "cell_census: cannot read $database"
}
read_corner_libraries $::env(LAYOUT_PLATFORM) SS
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set report [open $report_path w]
puts $report "database $database"
puts $report "hold_pattern $hold_pattern"
puts $report "spare_prefix $spare_prefix"

# CELL KINDS
# Physical cells go by their LEF class, everything else by its Liberty view.
proc cell_kind { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return macro
  }
  set type [$master getType]
  if { $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type] } {
    return physical
  }
  if { $type in {CORE_TIEHIGH CORE_TIELOW} } {
    return tie
  }
  return [liberty_kind $inst]
}

proc clean { name } {
  return [string map {\\ {}} $name]
}

# LOADS BEHIND A HOLD BUFFER
# Followed through every buffer, hold buffers or not. A load is a scan load when it is the scan
# input of a scan flop or a scan output port; any other pin or port is functional.
proc buffer_loads { net } {
  set loads {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      set port [$bterm getName]
      lappend loads [list [expr {[string match scan_out* $port] ? "scan" : "functional"}] port]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [cell_kind $inst] eq "buffer" } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend loads {*}[buffer_loads [$output getNet]]
        }
      }
    } elseif { $pin eq "SI" && [string match SDFH* $master] } {
      lappend loads [list scan SI]
    } else {
      set group [expr {[[$inst getMaster] isBlock] ? "macro" : $pin}]
      lappend loads [list functional $group]
    }
  }
  return $loads
}

# INSTANCES
set unknown 0
foreach inst [$block getInsts] {
  set name [clean [$inst getName]]
  set master [$inst getMaster]
  set kind [cell_kind $inst]
  if { $kind eq "unknown" } {
    incr unknown
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set role other
  if { [string match $hold_pattern $name] } {
    set role hold
  } elseif { [string first $spare_prefix $name] == 0 } {
    set role spare
  }
  if { $holds_only && $role ne "hold" } {
    continue
  }
  set line [format "cell %s %s %s %s %.4f" $name [$master getName] $kind $role $area]
  if { $role eq "hold" } {
    set classes {}
    set pins [dict create]
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        foreach load [buffer_loads [$output getNet]] {
          lassign $load class pin
          if { $class ni $classes } {
            lappend classes $class
          }
          dict incr pins $pin
        }
      }
    }
    set class [expr {[llength $classes] == 0 ? "unloaded" :
                     [llength $classes] == 2 ? "mixed" : [lindex $classes 0]}]
    append line " $class [join [lmap {pin count} $pins {list $pin=$count}] ,]"
  }
  puts $report $line
}

puts $report "end $unknown unknown"
close $report
if { $unknown > 0 } {
  puts "FAIL cell_census: $unknown cells without a Liberty view, see $report_path"
  exit 1
}
puts "PASS cell_census: $report_path"
