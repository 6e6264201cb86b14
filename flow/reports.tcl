set platform $::env(LAYOUT_PLATFORM)
set results $::env(LAYOUT_RESULTS)
set reports $::env(LAYOUT_REPORTS)
set stage [expr {[file exists $results/3_place.odb] ? "3_place" : "3_3_place_gp"}]

# DESIGN AT SS
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $results/$stage.odb
read_sdc $results/[expr {[file exists $results/3_place.sdc] ? "3_place.sdc" : "2_floorplan.sdc"}]
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set summary [open $reports/placement_summary.txt w]
puts $summary "stage $stage"

# SETUP
# The SDC carries the 5% derates and the 21 ps setup uncertainty.
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
  > $reports/placement_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/placement_endpoints.rpt
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
foreach clock {core_clk fab_clk} {
  set ends [all_registers -edge_triggered -clock $clock -data_pins]
  set worst ""
  foreach pin $ends {
    set slack [get_property $pin slack_max]
    if { $slack ne "INF" && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  puts $summary "setup_wns_${clock}_ps [expr {$worst eq "" ? "none" : [format %.1f $worst]}]"
}

# PIPELINE STAGES
source [file join [file dirname [info script]] stage_groups.tcl]
set stages [pipeline_stages $block]

set table [open $reports/placement_stages.txt w]
puts $table [format "%-16s %10s %10s %12s" stage registers failing worst_ps]
foreach key [lsort -dictionary [dict keys $stages]] {
  lassign [dict get $stages $key] count failing worst
  puts $table [format "%-16s %10d %10d %12s" $key $count $failing \
    [expr {$worst eq "INF" ? "INF" : [format %.1f $worst]}]]
  puts $summary "${key}_wns_ps [expr {$worst eq "INF" ? "INF" : [format %.1f $worst]}]"
}
close $table
lassign [gate_enables $block] count failing worst
puts $summary "gate_enables $count"
puts $summary "gate_enable_wns_ps [expr {$worst eq "INF" ? "INF" : [format %.1f $worst]}]"

# AREA AND UTILIZATION ON THE L
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [[odb::dbDoubleProperty_find $block notch_x] getValue]
set notch_y [[odb::dbDoubleProperty_find $block notch_y] getValue]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { [string match TAPCELL* [$master getName]] } {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "tap_area_um2 %.1f" $tap_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "l_area_um2 %.1f" $l_area]
puts $summary [format "utilization_l %.3f" [expr {($cell_area + $tap_area + $macro_area) / $l_area}]]

# CONGESTION
source [file join [file dirname [info script]] fastroute.tcl]
global_route -allow_congestion -congestion_report_file $reports/placement_congestion.rpt -verbose
set overflow [exec grep -c violation $reports/placement_congestion.rpt]
puts $summary "global_route_overflow_gcells $overflow"
close $summary

write_def $results/$stage.def
