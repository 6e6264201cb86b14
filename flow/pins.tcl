set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set notch_x [[odb::dbDoubleProperty_find $block notch_x] getValue]
set notch_y [[odb::dbDoubleProperty_find $block notch_y] getValue]

# MACRO ROW ENDS
# A pair of row A that stands below the north edge (the stepped row A) leaves the north pins the
# strip above it, and the west pins keep to the band under the pairs at the edge.
set row_a_end 0.0
set row_b_end 0.0
set lower_start $width
set band_low 0.0
set band_high $height
set strip_start $width
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x_min [expr {double([$box xMin]) / $dbu}]
  set x_max [expr {double([$box xMax]) / $dbu}]
  set y_min [expr {double([$box yMin]) / $dbu}]
  set y_max [expr {double([$box yMax]) / $dbu}]
  if { $y_min > 0 } {
    set row_a_end [expr {max($row_a_end, $x_max)}]
    if { $y_max < $height - 1.0 } {
      set strip_start [expr {min($strip_start, $x_min)}]
    } else {
      set band_high [expr {min($band_high, $y_min)}]
    }
  } elseif { [[$inst getMaster] getName] eq "fakeram7_256x256" } {
    set lower_start [expr {min($lower_start, $x_min)}]
  } else {
    set row_b_end [expr {max($row_b_end, $x_max)}]
    set band_low [expr {max($band_low, $y_max)}]
  }
}

# PIN REGIONS
# Pins keep 2 um from macro edges, so that no pin lies against a macro obstruction.
set margin 2.0
proc pins_span { low high } {
  return [format "%.3f-%.3f" $low $high]
}
set west [pins_span [expr {$band_low + $margin}] [expr {$band_high - $margin}]]
set south_gap [pins_span [expr {$row_b_end + $margin}] [expr {$lower_start - $margin}]]
set east_lower [pins_span $margin [expr {$notch_y - $margin}]]
set north_gap [pins_span [expr {min($row_a_end, $strip_start) + $margin}] [expr {$notch_x - $margin}]]
puts "pins: west $west, south $south_gap, east $east_lower, north $north_gap"

set_io_pin_constraint -pin_names [get_ports $::env(PINS_WEST)] -region left:$west
set_io_pin_constraint -pin_names [get_ports $::env(PINS_SOUTH)] -region bottom:$south_gap
set_io_pin_constraint -pin_names [get_ports $::env(PINS_EAST)] -region right:$east_lower
set_io_pin_constraint -pin_names [get_ports $::env(PINS_NORTH)] -region top:$north_gap

place_pins -hor_layers M4 -ver_layers M5 \
  -exclude top:[pins_span $notch_x $width] -exclude right:[pins_span $notch_y $height]
