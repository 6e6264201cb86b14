# CHANNEL PAIRS AFTER PLACEMENT
# The grid is built again with the channel pairs of channel_straps.tcl, once the cells stand
# (LAYOUT_CHANNEL_PAIRS=1, the default).
# Laid with the floorplan's grid, their rail stacks entered the placer's routability estimate
# and moved the placement, and with it the tree and the repairs: that layout (variant fp5 of
# runs, Closure at the smaller outline) missed setup by 6 ps and the slew limit at two reset
# bypasses. Laid here, they change only what comes after placement. The stacks stand on the
# rails and reach no cell pin, which lies on M1.
set block [ord::get_db_block]
proc supply_pin_shapes { block } {
  set count 0
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        incr count [llength [$bpin getBoxes]]
      }
    }
  }
  return $count
}
set pins_before [supply_pin_shapes $block]
set ::channel_pairs_now 1
source [file join [file dirname [info script]] pdn.tcl]
pdngen -ripup
pdngen
source [file join [file dirname [info script]] pdn_straps.tcl]
set pins_after [supply_pin_shapes $block]
puts "pdn: grid built again with the channel pairs; supply pin shapes $pins_before before, $pins_after after"
if { $pins_after != $pins_before } {
  error "pdn: the supply pins changed from $pins_before to $pins_after when the grid was built again"
}
