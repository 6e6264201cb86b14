set platform $::env(LAYOUT_PLATFORM)
set results $::env(LAYOUT_RESULTS)
set reports $::env(LAYOUT_REPORTS)

# DESIGN AT SS
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $reports/placement_ports.txt w]

# WORST SETUP SLACK BY PORT GROUP
proc ports_worst { args } {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return none
  }
  return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
}

foreach {label pattern direction} {
    west_in {rec_* src_* edge_*} input
    west_ready {rec_ready src_ready edge_ready} output
    dbk_out dbk_* output
    sse_out sse_* output
    ahb_in ahb_* input
    ahb_out ahb_* output} {
  set ports {}
  foreach port [get_ports $pattern] {
    if { [get_property $port direction] eq $direction } {
      lappend ports $port
    }
  }
  if { [llength $ports] == 0 } {
    utl::error FLW 970 "ports: no $direction port matches $pattern"
  }
  set worst [ports_worst [expr {$direction eq "input" ? "-from" : "-to"}] $ports]
  puts $out [format "slack %-10s ports %3d worst_ps %s" $label [llength $ports] $worst]
}

# PIN TO FARTHEST CELL
# Manhattan distance from each pin to the farthest cell on its net, by pin side.
foreach {label pattern} {west {rec_* src_* edge_*} north {ahb_* scan_* core_rst_n fab_rst_n}} {
  set reach {}
  foreach port [get_ports $pattern] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set farthest 0.0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y)}]
      set farthest [expr {max($farthest, $distance)}]
    }
    lappend reach $farthest
  }
  set reach [lsort -real $reach]
  set count [llength $reach]
  puts $out [format "reach %-5s pins %3d median_um %.1f max_um %.1f" $label $count \
    [lindex $reach [expr {$count / 2}]] [lindex $reach end]]
}
close $out
