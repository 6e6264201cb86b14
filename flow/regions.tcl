set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {round([[odb::dbDoubleProperty_find $block notch_x] getValue] * $dbu)}]
set notch_y [expr {round([[odb::dbDoubleProperty_find $block notch_y] getValue] * $dbu)}]

# BAND EDGES FROM THE MACROS
set band_low 0
set band_high [$die yMax]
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
# West to east: input stage, three copies, window and edge parameters at the inner corner,
# two copies in the lower arm. Slot 0 sits in the gap at row B's east end, by the dbk_ pins.
# The sums, the output stage and the register file follow their connections.
set corner_west [expr {round($notch_x - 0.28 * $notch_x)}]
set corner_east [expr {$notch_x + round(20.0 * $dbu)}]
set input_east [expr {round(0.12 * $notch_x)}]
set west_step [expr {($corner_west - $input_east) / 3}]
set east_step [expr {([$die xMax] - $corner_east) / 2}]
set regions [list \
  input {u_input.*} [list 0 $band_low $input_east $band_high] \
  window {u_window.* u_edge_param.*} [list $corner_west $band_low $corner_east $band_high] \
  slot0 {g_slot?0?.u_copy.*} [list $row_b_end 0 $notch_x $band_low] \
  slot1 {g_slot?1?.u_copy.*} [list $corner_east $band_low [expr {$corner_east + $east_step}] $notch_y] \
  slot2 {g_slot?2?.u_copy.*} [list [expr {$corner_east + $east_step}] $band_low [$die xMax] $notch_y] \
  slot3 {g_slot?3?.u_copy.*} [list [expr {$input_east + 2 * $west_step}] $band_low $corner_west $band_high] \
  slot4 {g_slot?4?.u_copy.*} [list [expr {$input_east + $west_step}] $band_low [expr {$input_east + 2 * $west_step}] $band_high] \
  slot5 {g_slot?5?.u_copy.*} [list $input_east $band_low [expr {$input_east + $west_step}] $band_high]]

set members [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst isFixed] } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {region patterns box} $regions {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        dict lappend members $region $inst
        break
      }
    }
  }
}

foreach {region patterns box} $regions {
  if { ![dict exists $members $region] } {
    utl::error FLW 950 "regions: no instance matches $patterns"
  }
  set fence [odb::dbRegion_create $block $region]
  odb::dbBox_create $fence {*}$box
  set group [odb::dbGroup_create $fence $region]
  foreach inst [dict get $members $region] {
    $group addInst $inst
  }
  puts [format "regions: %-7s %6d cells in (%.1f %.1f) (%.1f %.1f) um" $region \
    [llength [dict get $members $region]] {*}[lmap value $box {expr {double($value) / $dbu}}]]
}
