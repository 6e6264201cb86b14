set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# MACROS BY MASTER
set line_macros {}
set tile_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 { lappend line_macros [$inst getName] }
    fakeram_256x128 { lappend tile_macros [$inst getName] }
  }
}
set line_macros [lsort -dictionary $line_macros]
set tile_macros [lsort -dictionary $tile_macros]

# MACROS BY READ PAIR
# Line macros 2k and 2k+1 feed the same register of the window's read chain, so they face each
# other across a channel: pairs 0 to 2 in the upper row from the west, pairs 3 and 4 along the
# south edge after row B and the south pins' gap, in the chain's order. The two write-data buses
# (even and odd lines) then reach every pair, and are registered at the window, a full cycle
# from the macros. In the stepped row A, pair 2 stands lower by the north pins' strip.
puts "macros: line order [string map {\\ {} .u_ram.u_macro {}} $line_macros]"
puts "macros: tile order [string map {\\ {} .u_ram.u_macro {}} $tile_macros]"
if { [llength $line_macros] != 10 || [llength $tile_macros] != 10 } {
  utl::error FLW 902 "macros: expected 10 line and 10 tile macros, found\
    [llength $line_macros] and [llength $tile_macros]"
}

# FACING PAIRS
# Pins lie on the west edge in R0; the west macro of a pair is mirrored (MY) to face east.
proc macros_place_pairs { names x y channel } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {west east} $names {
    set master [[$block findInst $west] getMaster]
    set macro_width [expr {double([$master getWidth]) / $dbu}]
    place_macro -macro_name $west -location [list $x $y] -orientation MY
    set x [expr {$x + $macro_width + $channel}]
    place_macro -macro_name $east -location [list $x $y] -orientation R0
    set x [expr {$x + $macro_width}]
  }
  return $x
}

set macro_height [expr {double([[[$block findInst [lindex $line_macros 0]] getMaster] getHeight]) / $dbu}]
set row_a_y [expr {$height - $macro_height}]
if { $::env(LAYOUT_ARRANGEMENT) eq "step" } {
  set row_a_end [macros_place_pairs [lrange $line_macros 0 3] 0 $row_a_y $::env(LINE_MACRO_CHANNEL)]
  set row_a_end [macros_place_pairs [lrange $line_macros 4 5] $row_a_end \
    [expr {$row_a_y - $::env(NORTH_PIN_STRIP)}] $::env(LINE_MACRO_CHANNEL)]
} else {
  set row_a_end [macros_place_pairs [lrange $line_macros 0 5] 0 $row_a_y $::env(LINE_MACRO_CHANNEL)]
}
set row_b_end [macros_place_pairs $tile_macros 0 0 $::env(MACRO_CHANNEL)]
set lower_start [expr {$row_b_end + $::env(SOUTH_PIN_GAP)}]
set lower_end [macros_place_pairs [lrange $line_macros 6 9] $lower_start 0 $::env(LINE_MACRO_CHANNEL)]
puts [format "macros: row A ends at x %.3f, row B at %.3f, lower pairs from %.3f to %.3f of %.3f" \
  $row_a_end $row_b_end $lower_start $lower_end $width]

foreach name [concat $line_macros $tile_macros] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if { [$box yMax] > [$die yMax] || [$box xMax] > [$die xMax] } {
    utl::error FLW 903 "macros: $name lies outside the die"
  }
}
