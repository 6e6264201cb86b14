set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {round([[odb::dbDoubleProperty_find $block notch_x] getValue] * $dbu)}]
set notch_y [expr {round([[odb::dbDoubleProperty_find $block notch_y] getValue] * $dbu)}]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set via89 [$tech findVia VIA89]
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

# M8 STRAPS
# Each strap lies on a rail of its own net, so it blocks no stack of the other net; rails
# of VSS lie on even multiples of the row height. Straps stop short of the macros, whose
# own stacks would otherwise cross them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set width [pdn_microns 0.288]
set pitch [expr {42 * $row_height}]
set first [expr {8 * $row_height}]
set halo [pdn_microns 0.5]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

set straps 0
set vias 0
foreach net_name {VSS VDD} shift {0 21} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set m9_boxes {}
  foreach sw [$net getSWires] {
    foreach box [$sw getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $m9 } {
        lappend m9_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  for {set center [expr {$first + $shift * $row_height}]} {$center < [$die yMax]} {incr center $pitch} {
    set y_min [expr {$center - $width / 2}]
    set y_max [expr {$center + $width / 2}]
    set x_end [expr {$center > $notch_y ? $notch_x : [$die xMax]}]

    # pieces between macros
    set pieces [list [list 0 $x_end]]
    foreach macro $macro_boxes {
      lassign $macro mx0 my0 mx1 my1
      if { $my1 <= $y_min || $my0 >= $y_max } {
        continue
      }
      set kept {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if { $mx1 <= $px0 || $mx0 >= $px1 } {
          lappend kept $piece
          continue
        }
        if { $mx0 > $px0 } { lappend kept [list $px0 $mx0] }
        if { $mx1 < $px1 } { lappend kept [list $mx1 $px1] }
      }
      set pieces $kept
    }

    foreach piece $pieces {
      lassign $piece px0 px1
      if { $px1 - $px0 < [pdn_microns 2.0] } {
        continue
      }
      odb::dbSBox_create $swire $m8 $px0 $y_min $px1 $y_max STRIPE
      incr straps

      # cut array on every crossing with a strap of the same net
      set step [pdn_microns 0.114]
      foreach strap $m9_boxes {
        lassign $strap sx0 sy0 sx1 sy1
        if { $sx1 <= $px0 || $sx0 >= $px1 || $sy1 < $y_max || $sy0 > $y_min } {
          continue
        }
        set cx0 [expr {max($sx0, $px0) + [pdn_microns 0.06]}]
        set cx1 [expr {min($sx1, $px1) - [pdn_microns 0.06]}]
        for {set x $cx0} {$x <= $cx1} {incr x $step} {
          foreach y [list [expr {$center - $step / 2}] [expr {$center + $step / 2}]] {
            odb::dbSBox_create $swire $via89 $x $y STRIPE
            incr vias
          }
        }
      }
    }
  }
}
puts "pdn: $straps M8 straps, $vias M8-M9 cuts"
