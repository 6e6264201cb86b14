# CHANNEL STRAPS
# The core grid's M5 pairs stand on a 12 um pitch. In a channel between macros the rows, and so
# the rails, stop 2 um short of each macro, and a pair that stands beyond a rail's end, between
# it and the macro's halo, reaches no rail. So the rails of a channel can run up to 11 um from
# their end to the channel's first pair that they meet, fed from that side alone. Over open
# logic no rail point lies more than 6 um from a pair. This procedure lists one more pair at
# each rail end of a channel whose first pair on the rails is farther than that, 1 um inside
# the rails' end, and the stretch of the channel that the pair serves, unless a signal pin on
# M5 lies within 1 um of it. pdn.tcl lays the pairs and pdn_straps.tcl cuts them to that
# stretch, both only when channel_pairs.tcl builds the grid again after placement.
#
# Each entry: offset of the pair (as add_pdn_stripe takes it), its x span, and its y span, in um.

# A pair laid at offset o covers x from o - 0.108 to o + 0.492 (two 0.216 um straps 0.168 um
# apart, VSS first), as pdngen draws the core grid's pairs.
set ::channel_pair_left 0.108
set ::channel_pair_right 0.492
set ::channel_pitch 12.0
set ::channel_offset 2.0
set ::channel_halo 0.5
set ::channel_reach 6.0
set ::channel_inset 1.0
set ::channel_row_reach 5.0

# A database box as x0 y0 x1 y1 in um.
proc channel_box_microns { box dbu } {
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc channel_strap_pairs { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_x [expr {[$die xMax] / double($dbu)}]
  set notch_x [[odb::dbDoubleProperty_find $block notch_x] getValue]
  set notch_y [[odb::dbDoubleProperty_find $block notch_y] getValue]
  set boxes {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    lappend boxes [channel_box_microns [$inst getBBox] $dbu]
  }
  set rows {}
  foreach row [$block getRows] {
    lappend rows [channel_box_microns [$row getBBox] $dbu]
  }
  # Signal pins on M5, the pairs' layer: a pair keeps 1 um clear of them, or a pin could be
  # shut in (the ``dbk_`` pins stand in the channel before the last line macros).
  set pins {}
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if { [[$pin_box getTechLayer] getName] eq "M5" } {
          lappend pins [concat [channel_box_microns $pin_box $dbu] [list [$bterm getName]]]
        }
      }
    }
  }
  set pairs {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    # The channel east of this macro ends at the next macro whose rows overlap it, else at the
    # die's edge, or at the notch for a macro beside it.
    set end [expr {$y1 > $notch_y ? $notch_x : $die_x}]
    foreach other $boxes {
      lassign $other ox0 oy0 ox1 oy1
      if { $ox0 >= $x1 - 0.001 && $oy0 < $y1 && $oy1 > $y0 && $ox0 < $end } {
        set end $ox0
      }
    }
    if { $end - $x1 < 2 * $::channel_halo + 4 * $::channel_inset } {
      continue
    }
    # The rails of the channel run from the west end of its rows to the east end.
    set west ""
    set east ""
    foreach row $rows {
      lassign $row r_x0 r_y0 r_x1 r_y1
      if { $r_x0 >= $x1 - 0.001 && $r_x1 <= $end + 0.001 && $r_y0 < $y1 && $r_y1 > $y0 } {
        if { $west eq "" } {
          lassign $row west - east
        }
        set west [expr {min($west, $r_x0)}]
        set east [expr {max($east, $r_x1)}]
      }
    }
    if { $west eq "" } {
      continue
    }
    # The channel's rows may run on a little past the macro, up to the rows that cross the arm;
    # rows farther off in y belong to another channel.
    set rows_y0 $y0
    set rows_y1 $y1
    foreach row $rows {
      lassign $row r_x0 r_y0 r_x1 r_y1
      if { $r_x0 >= $west - 0.001 && $r_x1 <= $east + 0.001 && $r_y0 < $y1 + $::channel_row_reach \
        && $r_y1 > $y0 - $::channel_row_reach } {
        set rows_y0 [expr {min($rows_y0, $r_y0)}]
        set rows_y1 [expr {max($rows_y1, $r_y1)}]
      }
    }
    set open_end [expr {$end >= $die_x - 0.001 || $end == $notch_x}]
    # The grid's own pairs that stand whole over the rails.
    set first ""
    set last ""
    set k [expr {int(ceil(($west + $::channel_pair_left - $::channel_offset) / $::channel_pitch))}]
    while { 1 } {
      set o [expr {$::channel_offset + $k * $::channel_pitch}]
      if { $o + $::channel_pair_right > $east } {
        break
      }
      if { $first eq "" } {
        set first [expr {$o - $::channel_pair_left}]
      }
      set last [expr {$o + $::channel_pair_right}]
      incr k
    }
    if { $first eq "" } {
      set first $east
      set last $west
    }
    # A stretch that starts at the die's edge keeps the straps' own ends there.
    # It reaches the channel's rows where they run past the macro's halo.
    set y_lo [expr {$y0 < $::channel_halo ? -1.0 : min($y0 - $::channel_halo, $rows_y0)}]
    set y_hi [expr {max($y1 + $::channel_halo, $rows_y1)}]
    if { $first - $west > $::channel_reach } {
      set o [expr {$west + $::channel_inset + $::channel_pair_left}]
      lappend pairs [list $o [expr {$o - $::channel_pair_left}] [expr {$o + $::channel_pair_right}] \
        $y_lo $y_hi]
    }
    # The east edge of a channel that ends at another macro; the die's edge and the notch have
    # their own pairs.
    if { !$open_end && $east - $last > $::channel_reach } {
      set o [expr {$east - $::channel_inset - $::channel_pair_right}]
      lappend pairs [list $o [expr {$o - $::channel_pair_left}] [expr {$o + $::channel_pair_right}] \
        $y_lo $y_hi]
    }
  }
  set clear {}
  foreach pair $pairs {
    lassign $pair o x_lo x_hi y_lo y_hi
    set near ""
    foreach pin $pins {
      lassign $pin p_x0 p_y0 p_x1 p_y1 name
      if { $p_x1 > $x_lo - 1.0 && $p_x0 < $x_hi + 1.0 && $p_y1 > $y_lo && $p_y0 < $y_hi } {
        set near $name
        break
      }
    }
    if { $near ne "" } {
      puts [format "pdn: no channel pair at x %.3f um, 1 um or less from pin %s" $x_lo $near]
      continue
    }
    lappend clear $pair
  }
  return $clear
}

# The pairs to lay in this session: none while the floorplan's grid is built, all of them when
# channel_pairs.tcl builds the grid again after placement.
# pdn.tcl and pdn_straps.tcl both ask in one session, over the same macros, rows and pins, so
# the list is found once.
proc channel_strap_pairs_now { } {
  if { ![info exists ::channel_pairs_now] || !$::channel_pairs_now } {
    return {}
  }
  if { ![info exists ::channel_pairs_found] } {
    set ::channel_pairs_found [channel_strap_pairs]
  }
  return $::channel_pairs_found
}
