set platform $::env(LAYOUT_PLATFORM)
set spef $::env(REPORTS_SPEF)
source [file join [file dirname [info script]] libraries.tcl]

# ROUTED DESIGN AT SS
read_routed_timing $platform SS $::env(REPORTS_DATABASE) $spef $::env(REPORTS_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_OUT) w]
puts $report "database $::env(REPORTS_DATABASE)"
puts $report "parasitics $spef"

# REGIONS
set config [open $::env(LAYOUT_CONFIG)]
set text [read $config]
close $config
set settings [dict create]
foreach line [split [string map [list "\\\n" " "] $text] \n] {
  if { [regexp {^\s*export\s+(SPARE_\w+)\s*\??=\s*(.*?)\s*$} $line -> key value] } {
    dict set settings $key [regsub -all {\s+} $value " "]
  }
}
set regions {}
foreach region [dict get $settings SPARE_REGIONS] {
  regexp {^(\S+)\s+(.+)$} [dict get $settings SPARE_REGION_$region] -> reach pattern
  lappend regions $region $pattern
}

# WORST SETUP SLACK BY REGION
# Paths that end at a region's registers, so a change in the logic before a register.
set worst [dict create]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if { [string match [dict get $settings SPARE_PREFIX]* $name] } {
    continue
  }
  set data [$inst findITerm D]
  if { $data eq "NULL" } {
    continue
  }
  set slack [get_property [sta::db_to_sta_pin $data] slack_max]
  if { $slack eq "INF" || $slack eq "" } {
    continue
  }
  foreach {region pattern} $regions {
    if { [regexp -- $pattern $name] } {
      break
    }
  }
  dict incr counts $region
  if { ![dict exists $worst $region] || $slack < [lindex [dict get $worst $region] 0] } {
    dict set worst $region [list $slack $name]
  }
}
foreach {region pattern} $regions {
  if { [dict exists $worst $region] } {
    lassign [dict get $worst $region] slack name
    puts $report [format "region %s registers %d worst_setup_ps %.1f at %s" $region \
      [dict get $counts $region] $slack $name]
  }
}

# WIRE COST OF AN X1 DRIVER
# Single-load signal nets driven by a gate of the spare mix's x1 kinds in any Vt, 5 um or longer:
# the gate's slowest arc and its wire, and the slew at the load, fitted by least squares against
# the routed length.
set kinds {}
foreach item [dict get $settings SPARE_MIX] {
  if { [regexp {^[^:]+:(\w+x1)_ASAP7_75t_\w+:} $item -> kind] && ![string match SDF* $kind] } {
    lappend kinds $kind
  }
}
set samples {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net getSigType] ne "SIGNAL" || $wire eq "NULL" || [llength [$net getBTerms]] } {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $drivers] != 1 || [llength $loads] != 1 } {
    continue
  }
  set driver [lindex $drivers 0]
  set gate [$driver getInst]
  if { ![regexp {^(\w+)_ASAP7_75t_} [[$gate getMaster] getName] -> kind] || $kind ni $kinds } {
    continue
  }
  set length [expr {double([$wire getLength]) / $dbu}]
  if { $length < 5.0 } {
    continue
  }
  set output [sta::db_to_sta_pin $driver]
  set load [sta::db_to_sta_pin [lindex $loads 0]]
  set arc 0.0
  foreach iterm [$gate getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    foreach edge [get_timing_edges -from [sta::db_to_sta_pin $iterm] -to $output] {
      set arc [expr {max($arc, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
    }
  }
  set edge [lindex [get_timing_edges -from $output -to $load] 0]
  set delay [expr {$arc + max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
  lappend samples [list $length $delay [get_property $load slew_max]]
}

proc spare_fit { samples index } {
  set count [llength $samples]
  set sum_x 0.0
  set sum_y 0.0
  foreach sample $samples {
    set sum_x [expr {$sum_x + [lindex $sample 0]}]
    set sum_y [expr {$sum_y + [lindex $sample $index]}]
  }
  set mean_x [expr {$sum_x / $count}]
  set mean_y [expr {$sum_y / $count}]
  set sxy 0.0
  set sxx 0.0
  foreach sample $samples {
    set dx [expr {[lindex $sample 0] - $mean_x}]
    set sxy [expr {$sxy + $dx * ([lindex $sample $index] - $mean_y)}]
    set sxx [expr {$sxx + $dx * $dx}]
  }
  set slope [expr {$sxy / $sxx}]
  return [list [expr {$mean_y - $slope * $mean_x}] $slope]
}

if { [llength $samples] < 100 } {
  utl::error FLW 940 "spare_budget: only [llength $samples] nets driven by an x1 gate"
}
set lengths [lsort -real [lmap sample $samples {lindex $sample 0}]]
lassign [spare_fit $samples 1] delay_base delay_slope
lassign [spare_fit $samples 2] slew_base slew_slope
puts $report "wire x1 kinds $kinds"
puts $report [format "wire x1 nets %d length %.1f to %.1f um median %.1f um" [llength $samples] \
  [lindex $lengths 0] [lindex $lengths end] [lindex $lengths [expr {[llength $lengths] / 2}]]]
puts $report [format "wire x1 delay_ps %.1f + %.3f per um" $delay_base $delay_slope]
puts $report [format "wire x1 slew_ps %.1f + %.3f per um" $slew_base $slew_slope]

# SCAN FLOP
# Clock to output and setup of the spare flop's master, medians over its instances.
set flop [lindex [dict get $settings SPARE_MIX] end]
set flop_master [lindex [split $flop :] 1]
set outputs {}
set setups {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $flop_master || [string match [dict get $settings SPARE_PREFIX]* [$inst getName]] } {
    continue
  }
  set clock [sta::db_to_sta_pin [$inst findITerm CLK]]
  foreach edge [get_timing_edges -from $clock -to [sta::db_to_sta_pin [$inst findITerm QN]]] {
    lappend outputs [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
  }
  set setup 0.0
  foreach edge [get_timing_edges -from $clock -to [sta::db_to_sta_pin [$inst findITerm D]]] {
    if { [string match *setup [get_full_name $edge]] } {
      set setup [expr {max($setup, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
    }
  }
  lappend setups $setup
}
if { [llength $outputs] == 0 } {
  utl::error FLW 941 "spare_budget: no instance of $flop_master"
}
set outputs [lsort -real $outputs]
set setups [lsort -real $setups]
puts $report [format "flop %s instances %d clock_to_output_ps %.1f setup_ps %.1f" $flop_master \
  [llength $setups] [lindex $outputs [expr {[llength $outputs] / 2}]] [lindex $setups [expr {[llength $setups] / 2}]]]
close $report
