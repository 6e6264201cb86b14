set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_x [expr {round([[odb::dbDoubleProperty_find $block notch_x] getValue] * $dbu)}]
set notch_y [expr {round([[odb::dbDoubleProperty_find $block notch_y] getValue] * $dbu)}]
proc pdn_microns { value } {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CLIP THE GRID AT THE NOTCH
set clipped 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box xMax] <= $notch_x || [$box yMax] <= $notch_y + [pdn_microns 0.009] } {
        continue
      }
      incr clipped
      set x_min [$box xMin]
      set y_min [$box yMin]
      set x_max [$box xMax]
      set y_max [$box yMax]
      if { [$box isVia] || ($x_min >= $notch_x && $y_min >= $notch_y) } {
        odb::dbSBox_destroy $box
        continue
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      if { $x_max - $x_min >= $y_max - $y_min } {
        odb::dbSBox_create $swire $layer $x_min $y_min $notch_x $y_max $shape
      } else {
        odb::dbSBox_create $swire $layer $x_min $y_min $x_max $notch_y $shape
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box xMax] > $notch_x && [$box yMax] > $notch_y } {
          incr clipped
          set layer [$box getTechLayer]
          set x_min [$box xMin]
          set y_min [$box yMin]
          set x_max [$box xMax]
          odb::dbBPin_destroy $bpin
          if { $x_min < $notch_x } {
            continue
          }
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $layer $x_min $y_min $x_max $notch_y
          $bpin setPlacementStatus FIRM
          break
        }
      }
    }
  }
}
puts "pdn: $clipped grid shapes clipped or removed at the notch"

# DROP THE EXTRA PAIR BELOW THE NOTCH
# The extra M5 pair just west of the notch serves the west arm's rails, which end at the notch.
# Below the notch the rails run the whole width and the regular pair 1.7 um east of it serves
# them, so there the extra pair and its rail stacks only take M2 and M4 tracks out of the
# column that every wire between the west arm and the south arm's east part crosses. It
# starts at the lowest rail stack that stands at or above the notch's edge.
set pair_x_min [expr {$notch_x - [pdn_microns 2.0]}]
proc extra_pair_shapes { block x_min x_max y_max } {
  set shapes {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMin] < $y_max } {
          lappend shapes [list $swire $box]
        }
      }
    }
  }
  return $shapes
}
set pair_y $notch_y
foreach item [extra_pair_shapes $block $pair_x_min $notch_x $notch_y] {
  set box [lindex $item 1]
  if { [$box isVia] && [$box yMax] > $notch_y && [$box yMin] < $pair_y } {
    set pair_y [$box yMin]
  }
}
set dropped 0
foreach item [extra_pair_shapes $block $pair_x_min $notch_x $pair_y] {
  lassign $item swire box
  set y_max [$box yMax]
  if { $y_max <= $pair_y } {
    odb::dbSBox_destroy $box
    incr dropped
    continue
  }
  if { [$box isVia] } {
    continue
  }
  set layer [$box getTechLayer]
  set shape [$box getWireShapeType]
  set x_min [$box xMin]
  set x_max [$box xMax]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $layer $x_min $pair_y $x_max $y_max $shape
  incr dropped
}
if { $dropped == 0 } {
  error "pdn: no shape of the extra M5 pair found below the notch"
}
puts "pdn: $dropped shapes of the extra M5 pair cut or removed below y [expr {$pair_y / double($dbu)}]"
