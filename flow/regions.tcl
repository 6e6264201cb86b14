set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch_x [expr {round([[odb::dbDoubleProperty_find $block notch_x] getValue] * $dbu)}]
set notch_y [expr {round([[odb::dbDoubleProperty_find $block notch_y] getValue] * $dbu)}]

# BAND EDGES FROM THE MACROS
set band_low 0
set band_high $height
set row_b_end 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] > 0 } {
    set band_high [expr {min($band_high, [$box yMin])}]
  } else {
    set band_low [expr {max($band_low, [$box yMax])}]
    if { [$box xMax] <= $notch_x } {
      set row_b_end [expr {max($row_b_end, [$box xMax])}]
    }
  }
}

# REGIONS ALONG THE DATA FLOW
# Input at the west pins, slot 1 west of the window, the window and the edge parameters at the
# inner corner, slot 0 in the dbk_ gap and the start of the lower arm, slot 2 further east.
# Each slot's sums share its region. Strips between the regions, the gap at row A's end and the
# gap at the lower arm's end stay open for the register file, the output stage and the glue.
proc regions_x { fraction } {
  upvar notch_x notch_x
  return [expr {round($fraction * $notch_x)}]
}
proc regions_lower_x { fraction } {
  upvar notch_x notch_x width width
  return [expr {$notch_x + round($fraction * ($width - $notch_x))}]
}
set regions [list \
  input {u_input.*} \
    [list [list 0 $band_low [regions_x 0.10] $band_high]] \
  slot1 {g_slot?1?.*} \
    [list [list [regions_x 0.14] $band_low [regions_x 0.50] $band_high]] \
  window {u_window.* u_edge_param.*} \
    [list [list [regions_x 0.54] $band_low $notch_x $band_high]] \
  slot0 {g_slot?0?.*} \
    [list [list $row_b_end 0 $notch_x $band_low] \
      [list $notch_x $band_low [regions_lower_x 0.25] $notch_y]] \
  slot2 {g_slot?2?.*} \
    [list [list [regions_lower_x 0.30] $band_low $width $notch_y]]]

set members [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst isFixed] } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {region patterns boxes} $regions {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        dict lappend members $region $inst
        break
      }
    }
  }
}

foreach {region patterns boxes} $regions {
  if { ![dict exists $members $region] } {
    utl::error FLW 950 "regions: no instance matches $patterns"
  }
  set fence [odb::dbRegion_create $block $region]
  set area 0.0
  foreach box $boxes {
    odb::dbBox_create $fence {*}$box
    lassign $box x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  }
  set group [odb::dbGroup_create $fence $region]
  set cell_area 0.0
  foreach inst [dict get $members $region] {
    $group addInst $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "regions: %-7s %6d cells, %7.1f um2 in %7.1f um2 (%.2f): %s" $region \
    [llength [dict get $members $region]] $cell_area $area [expr {$cell_area / $area}] \
    [lmap box $boxes {lmap value $box {format %.1f [expr {double($value) / $dbu}]}}]]
}
