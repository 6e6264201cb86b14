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

# CUT EXTRA PAIRS TO THE STRETCH THEY SERVE
# pdngen lays an extra pair over the whole height. keep_pair_stretch removes the shapes of the
# pair between x_min and x_max that lie outside y_lo to y_hi, and cuts its straps there. Each cut
# line moves outwards past any rail stack that it would split, so every stack stays whole. The
# core grid stops at each macro's halo, so a shape that lies over a macro and its halo belongs
# to the macro grid, whose pairs can share the column, and is left alone.
# The macros' boxes with their halo and a margin, in database units, found once per session.
proc pair_macro_boxes { block } {
  if { [info exists ::pair_macro_boxes] } {
    return $::pair_macro_boxes
  }
  set margin [pdn_microns 0.6]
  set ::pair_macro_boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend ::pair_macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $::pair_macro_boxes
}
proc pair_shapes { block x_min x_max } {
  set macros [pair_macro_boxes $block]
  set shapes {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box xMin] < $x_min || [$box xMax] > $x_max } {
          continue
        }
        set over_macro 0
        foreach macro $macros {
          lassign $macro m_x0 m_y0 m_x1 m_y1
          if { [$box xMin] >= $m_x0 && [$box xMax] <= $m_x1 && [$box yMin] >= $m_y0 \
            && [$box yMax] <= $m_y1 } {
            set over_macro 1
            break
          }
        }
        if { !$over_macro } {
          lappend shapes [list $swire $box]
        }
      }
    }
  }
  return $shapes
}
proc keep_pair_stretch { block x_min x_max y_lo y_hi } {
  set shapes [pair_shapes $block $x_min $x_max]
  foreach item $shapes {
    set box [lindex $item 1]
    if { ![$box isVia] } {
      continue
    }
    if { [$box yMin] < $y_lo && [$box yMax] > $y_lo } {
      set y_lo [$box yMin]
    }
    if { [$box yMin] < $y_hi && [$box yMax] > $y_hi } {
      set y_hi [$box yMax]
    }
  }
  set changed 0
  foreach item $shapes {
    lassign $item swire box
    set y_min [$box yMin]
    set y_max [$box yMax]
    if { $y_min >= $y_lo && $y_max <= $y_hi } {
      continue
    }
    incr changed
    if { [$box isVia] || $y_max <= $y_lo || $y_min >= $y_hi } {
      odb::dbSBox_destroy $box
      continue
    }
    set layer [$box getTechLayer]
    set shape [$box getWireShapeType]
    set x_lo [$box xMin]
    set x_hi [$box xMax]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer $x_lo [expr {max($y_min, $y_lo)}] $x_hi \
      [expr {min($y_max, $y_hi)}] $shape
  }
  if { $changed == 0 } {
    set dbu [$block getDbUnitsPerMicron]
    error "pdn: no shape of the pair from x [expr {$x_min / double($dbu)}] to [expr {$x_max / double($dbu)}] um lies outside its stretch"
  }
  return $changed
}

# The extra M5 pair just west of the notch serves the west arm's rails, which end at the notch.
# Below the notch the rails run the whole width and the regular pair 1.7 um east of it serves
# them, so there the extra pair and its rail stacks would only take M2 and M4 tracks out of the
# column that every wire between the west arm and the south arm's east part crosses.
set changed [keep_pair_stretch $block [expr {$notch_x - [pdn_microns 2.0]}] $notch_x $notch_y \
  [expr {[[$block getDieArea] yMax] + [pdn_microns 1.0]}]]
puts "pdn: $changed shapes of the notch pair cut or removed below the notch"

# The channel pairs (channel_straps.tcl) serve the channel beside their macro only.
source [file join [file dirname [info script]] channel_straps.tcl]
set channel_pairs 0
foreach pair [channel_strap_pairs_now] {
  lassign $pair offset x_lo x_hi y_lo y_hi
  set changed [keep_pair_stretch $block [pdn_microns [expr {$x_lo - 0.05}]] \
    [pdn_microns [expr {$x_hi + 0.05}]] [pdn_microns $y_lo] [pdn_microns $y_hi]]
  incr channel_pairs
  puts [format "pdn: channel pair at x %.3f um kept from y %.3f to %.3f um, %d shapes cut or removed" \
    $x_lo $y_lo $y_hi $changed]
}
puts "pdn: $channel_pairs channel pairs"
