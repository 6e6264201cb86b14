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
