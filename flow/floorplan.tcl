set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# NETLIST AREA
set cell_area 0.0
set macro_area 0.0
set line_macro {}
set tile_macro {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] {
      fakeram7_256x256 { set line_macro $master }
      fakeram_256x128 { set tile_macro $master }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if { $line_macro eq "" || $tile_macro eq "" } {
  utl::error FLW 901 "floorplan: the netlist lacks fakeram7_256x256 or fakeram_256x128"
}
set line_width [expr {double([$line_macro getWidth]) / $dbu}]
set tile_width [expr {double([$tile_macro getWidth]) / $dbu}]
set macro_height [expr {double([$line_macro getHeight]) / $dbu}]

# OUTLINE FROM AREA
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set notch_width $::env(NOTCH_WIDTH_FRACTION)
set notch_height $::env(NOTCH_HEIGHT_FRACTION)
set aspect $::env(OUTLINE_ASPECT)
set channel $::env(MACRO_CHANNEL)
set line_channel $::env(LINE_MACRO_CHANNEL)
set growth $::env(PLACED_CELL_GROWTH)
set l_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set box_area [expr {$l_area / (1.0 - $notch_width * $notch_height)}]
set height [expr {sqrt($box_area / $aspect)}]
set width [expr {$aspect * $height}]

# MACRO ROWS MUST FIT
# Row A and the lower arm hold facing pairs of line macros, row B pairs of tile macros. Row A
# leaves the north pins a gap before the notch. The lower arm's pairs follow row B along the
# south edge, after the gap for the south pins, and leave the east end to the sum outputs.
set row_a [expr {3 * (2 * $line_width + $line_channel)}]
set row_b [expr {5 * (2 * $tile_width + $channel)}]
set row_lower [expr {2 * (2 * $line_width + $line_channel)}]
set north_gap $::env(NORTH_PIN_GAP)
set south_gap $::env(SOUTH_PIN_GAP)
set end_gap $::env(MACRO_ROW_END_GAP)
set band $::env(LOGIC_BAND_MIN)
set west_height [expr {2 * $macro_height + $band}]

# The stepped row A keeps only a halo before the notch. Its last pair drops by the pin strip,
# which the west arm's height must hold as well.
if { $::env(LAYOUT_ARRANGEMENT) eq "step" } {
  set north_gap $::env(MACRO_ROWS_HALO_X)
  set west_height [expr {$west_height + $::env(NORTH_PIN_STRIP)}]
} elseif { $::env(LAYOUT_ARRANGEMENT) ne "gap" } {
  utl::error FLW 904 "floorplan: LAYOUT_ARRANGEMENT is gap or step, not $::env(LAYOUT_ARRANGEMENT)"
}
puts [format "floorplan: %s arrangement, row A needs %.3f um, the south edge %.3f um, the west\
  arm's height %.3f um" $::env(LAYOUT_ARRANGEMENT) [expr {$row_a + $north_gap}] \
  [expr {$row_b + $south_gap + $row_lower + $end_gap}] $west_height]

set scale 1.0
foreach {need have} [list \
    [expr {$row_a + $north_gap}] [expr {(1.0 - $notch_width) * $width}] \
    [expr {$row_b + $south_gap + $row_lower + $end_gap}] $width \
    $west_height $height \
    [expr {$macro_height + $band}] [expr {(1.0 - $notch_height) * $height}]] {
  set scale [expr {max($scale, $need / $have)}]
}
set width [expr {$width * $scale}]
set height [expr {$height * $scale}]

# SNAP TO SITES AND ROWS
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]
set notch_x [expr {round((1.0 - $notch_width) * $width / $site_width) * $site_width}]
set notch_y [expr {round((1.0 - $notch_height) * $height / $row_height) * $row_height}]
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]

puts [format "floorplan: cells %.1f um2 (%.1f um2 expected at placement), macros %.1f um2,\
  target utilization %.2f" $cell_area [expr {$cell_area * $growth}] $macro_area $utilization]
puts [format "floorplan: box %.3f x %.3f um, notch from x %.3f and y %.3f, L area %.1f um2" \
  $width $height $notch_x $notch_y $l_area]
puts [format "floorplan: macro rows set the size by a factor %.3f, utilization on the L %.3f" \
  $scale [expr {($cell_area * $growth + $macro_area) / $l_area}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site [$site getName]
source $::env(MAKE_TRACKS)

# NOTCH KEEP-OUT
set site [[lindex [$block getRows] 0] getSite]
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
set width_dbu [expr {round($width * $dbu)}]
set height_dbu [expr {round($height * $dbu)}]
# The row under the notch's lower edge stops at the notch too. pdngen draws the rail on that
# edge only as far as the row above it reaches, so cells of the lower arm in that row would have
# no ground.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] < $notch_y_dbu } {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($notch_x_dbu - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

odb::dbDoubleProperty_create $block notch_x $notch_x
odb::dbDoubleProperty_create $block notch_y $notch_y
set notch [odb::dbBlockage_create $block $notch_x_dbu $notch_y_dbu $width_dbu $height_dbu]
# The rail on the notch's lower edge belongs to the last full row, so the M1 and M2
# obstructions start half a rail width higher to keep that rail whole.
set rail_half [expr {round(0.009 * $dbu)}]
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] ne "ROUTING" || ![regexp {^M([1-9])$} [$layer getName] -> level] } {
    continue
  }
  set bottom [expr {$level <= 2 ? $notch_y_dbu + $rail_half : $notch_y_dbu}]
  odb::dbObstruction_create $block $layer $notch_x_dbu $bottom $width_dbu $height_dbu
}
