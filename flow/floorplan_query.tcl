# MACROS AND CHANNELS BY QUERY
# Each macro as {instance x0 y0 x1 y1 side} in microns, with side the edge that holds its signal
# pins (west or east).
proc floorplan_macros { block } {
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set pins_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} || [llength [[$iterm getMTerm] getMPins]] == 0 } {
        continue
      }
      set pin_box [$iterm getBBox]
      set pins_x [expr {$pins_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr pins
    }
    if { $pins == 0 } {
      utl::error FLW 932 "macro [$inst getName] has no signal pins"
    }
    set side [expr {$pins_x / $pins < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
    lappend macros [list $inst [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] $side]
  }
  return $macros
}

# Channels between facing pin edges as {x0 y0 x1 y1 west_instance east_instance}.
proc floorplan_channels { macros } {
  set channels {}
  foreach west $macros {
    lassign $west w_inst w_x0 w_y0 w_x1 w_y1 w_side
    if { $w_side ne "east" } {
      continue
    }
    set facing ""
    foreach east $macros {
      lassign $east e_inst e_x0 e_y0 e_x1 e_y1 e_side
      if { $e_x0 < $w_x1 - 0.001 || $e_y0 >= $w_y1 || $e_y1 <= $w_y0 } {
        continue
      }
      if { $facing eq "" || $e_x0 < [lindex $facing 1] } {
        set facing $east
      }
    }
    if { $facing ne "" && [lindex $facing 5] eq "west" } {
      lassign $facing e_inst e_x0 e_y0 e_x1 e_y1
      lappend channels [list $w_x1 [expr {max($w_y0, $e_y0)}] $e_x0 [expr {min($w_y1, $e_y1)}] \
        $w_inst $e_inst]
    }
  }
  return $channels
}
