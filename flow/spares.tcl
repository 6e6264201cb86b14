set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set margin $::env(SPARE_MARGIN)
set stage_reach $::env(SPARE_STAGE_REACH)

# GROUP MIX
set ::spare_mix {}
foreach item $::env(SPARE_MIX) {
  lassign [split $item :] kind master_name count
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 930 "spares: no master $master_name"
  }
  lappend ::spare_mix $kind $master $count
}
set ::spare_tie [$db findMaster $::env(SPARE_TIE)]
if { $::spare_tie eq "NULL" } {
  utl::error FLW 931 "spares: no master $::env(SPARE_TIE)"
}
set group_width 0.0
foreach {kind master count} $::spare_mix {
  set group_width [expr {$group_width + $count * double([$master getWidth]) / $dbu}]
}
set group_width [expr {$group_width + double([$::spare_tie getWidth]) / $dbu}]
# A group is laid out as one run of cells, with 1 um of clearance on either side.
set ::spare_half [expr {$group_width / 2.0 + 1.0}]

# FLOORPLAN BY QUERY
set die [$block getDieArea]
set ::spare_die_x [expr {double([$die xMax]) / $dbu}]
set ::spare_die_y [expr {double([$die yMax]) / $dbu}]
set notch_x [[odb::dbDoubleProperty_find $block notch_x] getValue]
set notch_y [[odb::dbDoubleProperty_find $block notch_y] getValue]
set site [[lindex [$block getRows] 0] getSite]
set ::spare_row_height [expr {double([$site getHeight]) / $dbu}]
set ::spare_site_width [expr {double([$site getWidth]) / $dbu}]

# Rows by index from the die's foot, each with its x spans. The rows already stop at the
# macros' halos and at the notch.
set ::spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {round([$box yMin] / double([$site getHeight]))}]
  dict lappend ::spare_rows $index [list [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [$row getOrient]]
}

# Macros and the channels between facing pins.
source [file join [file dirname [info script]] floorplan_query.tcl]
set macros [floorplan_macros $block]
set ::spare_channels {}
foreach channel [floorplan_channels $macros] {
  lappend ::spare_channels [lrange $channel 0 3]
}
puts "spares: [llength $macros] macros, [llength $::spare_channels] channels, notch from\
  x $notch_x y $notch_y"

# The band west of the L's inner corner, where the global router is over its reserves, takes
# the grid's own groups and no others.
lassign $::env(SPARE_CORNER_BOX) corner_west corner_east corner_south
set ::spare_corner [list [expr {$notch_x - $corner_west}] [expr {$notch_y - $corner_south}] \
  [expr {$notch_x + $corner_east}] $notch_y]

proc spare_in_channel { x y } {
  foreach channel $::spare_channels {
    lassign $channel x0 y0 x1 y1
    if { $x + $::spare_half > $x0 && $x - $::spare_half < $x1 && $y > $y0 - 1.0 && $y < $y1 + 1.0 } {
      return 1
    }
  }
  return 0
}

proc spare_in_corner { x y } {
  lassign $::spare_corner x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# The row under y whose span holds the whole group, or the point alone with a half width of 0,
# as its orientation and snapped y, or "".
proc spare_row_at { x y {half ""} } {
  if { $half eq "" } {
    set half $::spare_half
  }
  set index [expr {int(floor($y / $::spare_row_height))}]
  if { ![dict exists $::spare_rows $index] } {
    return ""
  }
  foreach span [dict get $::spare_rows $index] {
    lassign $span x0 x1 orient
    if { $x - $half >= $x0 && $x + $half <= $x1 } {
      return [list $orient [expr {$index * $::spare_row_height}]]
    }
  }
  return ""
}

# Kinds of point: a group of the grid, an extra group, or a cell on any row.
proc spare_legal { x y kind } {
  if { $kind eq "cell" } {
    return [expr {[spare_row_at $x $y 0] ne ""}]
  }
  if { [spare_row_at $x $y] eq "" || [spare_in_channel $x $y] } {
    return 0
  }
  return [expr {$kind eq "grid" || ![spare_in_corner $x $y]}]
}

# The legal point nearest to (x, y), searched ring by ring in 1 um steps, or "".
proc spare_snap { x y kind limit } {
  if { [spare_legal $x $y $kind] } {
    return [list $x $y]
  }
  for {set ring 1} {$ring <= $limit} {incr ring} {
    for {set step 0} {$step < $ring} {incr step} {
      foreach {dx dy} [list $step [expr {$ring - $step}] [expr {$ring - $step}] -$step \
          -$step [expr {$step - $ring}] [expr {$step - $ring}] $step] {
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if { $px > 0 && $py > 0 && $px < $::spare_die_x && $py < $::spare_die_y \
          && [spare_legal $px $py $kind] } {
          return [list $px $py]
        }
      }
    }
  }
  return ""
}

# GROUP
proc spare_group { name kind x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set prefix $::env(SPARE_PREFIX)
  lassign [spare_row_at $x $y] orient row_y
  set cursor [expr {round(($x - $::spare_half + 1.0) / $::spare_site_width) * $::spare_site_width}]
  set net [odb::dbNet_create $block "${prefix}${name}_low"]
  $net setSigType SIGNAL
  set cells {}
  set tie [odb::dbInst_create $block $::spare_tie "${prefix}${name}_tie0"]
  [$tie findITerm L] connect $net
  lappend cells $tie
  foreach {kind_name master count} $::spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "${prefix}${name}_${kind_name}$index"]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $net
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation [expr {round($cursor * $dbu)}] [expr {round($row_y * $dbu)}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + double([[$inst getMaster] getWidth]) / $dbu}]
    # A dont_touch flop stops the tree builder (ODB-0370), so the flop is left free.
    if { ![[$inst getMaster] isSequential] } {
      $inst setDoNotTouch 1
    }
  }
  $net setDoNotTouch 1
  lappend ::spare_groups [list $name $kind $x $y $cells]
}

# GRID
set ::spare_groups {}
set pitch $::env(SPARE_PITCH)
set index 0
for {set y [expr {$pitch / 2.0}]} {$y < $::spare_die_y} {set y [expr {$y + $pitch}]} {
  for {set x [expr {$pitch / 2.0}]} {$x < $::spare_die_x} {set x [expr {$x + $pitch}]} {
    set point [spare_snap $x $y grid [expr {int($pitch / 4)}]]
    if { $point eq "" } {
      continue
    }
    spare_group g$index grid {*}$point
    incr index
  }
}
set grid_groups [llength $::spare_groups]
puts "spares: $grid_groups grid groups at a pitch of $pitch um"

# REGISTERS BY REGION
# Each register counts in the first region whose pattern matches its name. A register in a
# channel is held to the reach of a stage of its own, because no group may stand there.
set regions {}
foreach region $::env(SPARE_REGIONS) {
  if { ![regexp {^(\S+)\s+(.+)$} $::env(SPARE_REGION_$region) -> reach pattern] } {
    utl::error FLW 933 "spares: SPARE_REGION_$region is not a reach and a pattern"
  }
  lappend regions $region $reach $pattern
}
set members [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if { [string match ${prefix}* $name] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  # Global placement leaves a few cells over a macro, and legalization takes them to the
  # nearest row.
  set point [spare_snap $x $y cell 100]
  if { $point ne "" } {
    lassign $point x y
  }
  set placed ""
  foreach {region reach pattern} $regions {
    if { [regexp -- $pattern $name] } {
      set placed $region
      break
    }
  }
  if { $placed eq "" } {
    utl::error FLW 934 "spares: register $name is in no region"
  }
  if { [spare_in_channel $x $y] } {
    dict lappend members channel [list $x $y]
  } else {
    dict lappend members $placed [list $x $y]
  }
}

# CONTROL UNITS
# A functional change most often lands in control logic, so each control region gets one group
# more for every SPARE_CONTROL_REGISTERS of its registers, at the centres of equal parts of them.
proc spare_split { points parts } {
  if { $parts <= 1 } {
    return [list $points]
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first / $parts}]
  return [concat [spare_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [spare_split [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

foreach region $::env(SPARE_CONTROL) {
  if { ![dict exists $members $region] } {
    utl::error FLW 936 "spares: control region $region has no registers"
  }
  set points [dict get $members $region]
  set parts [expr {max(1, round([llength $points] / double($::env(SPARE_CONTROL_REGISTERS))))}]
  set added 0
  foreach part [spare_split $points $parts] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 0}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / [llength $part]}]
    set point [spare_snap [expr {round($x)}] [expr {round($y)}] extra [expr {int($stage_reach)}]]
    if { $point eq "" } {
      utl::error FLW 937 "spares: no place for a group of $region near $x $y"
    }
    spare_group [string map {_ {}} $region]$added $region {*}$point
    incr added
  }
  puts "spares: control region $region, [llength $points] registers, $added groups"
}

# EXTRA GROUPS
# Regions from the closest reach to the farthest. While a register lies farther than its reach,
# less the margin for legalization, from every group, a group goes where it covers the most of
# those registers, among points snapped from their own places.
proc spare_farther { points x y reach } {
  set left {}
  foreach point $points {
    if { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) > $reach } {
      lappend left $point
    }
  }
  return $left
}

set order {}
foreach {region reach pattern} $regions {
  lappend order [list $region $reach]
}
lappend order [list channel $stage_reach]
set missed 0
foreach item [lsort -real -index 1 $order] {
  lassign $item region reach
  if { ![dict exists $members $region] } {
    continue
  }
  set left [dict get $members $region]
  set radius [expr {$reach - $margin}]
  foreach group $::spare_groups {
    set left [spare_farther $left [lindex $group 2] [lindex $group 3] $radius]
  }
  set added [llength [lsearch -all -index 1 $::spare_groups $region]]
  while { [llength $left] > 0 } {
    set step [expr {max(1, [llength $left] / 60)}]
    set best ""
    set best_left {}
    for {set k 0} {$k < [llength $left]} {incr k $step} {
      lassign [lindex $left $k] x y
      set point [spare_snap [expr {round($x)}] [expr {round($y)}] extra [expr {int($stage_reach)}]]
      if { $point eq "" } {
        continue
      }
      set rest [spare_farther $left {*}$point $radius]
      if { $best eq "" || [llength $rest] < [llength $best_left] } {
        set best $point
        set best_left $rest
      }
    }
    if { $best eq "" || [llength $best_left] == [llength $left] } {
      utl::warn FLW 935 "spares: [llength $left] registers of $region left beyond $reach um, first at\
        [lindex $left 0]"
      incr missed [llength $left]
      break
    }
    spare_group [string map {_ {}} $region]$added $region {*}$best
    set left $best_left
    incr added
  }
  puts "spares: region $region, reach $reach um, [llength [dict get $members $region]] registers,\
    $added groups"
}

# REPORT
set cells 0
set area 0.0
set report [open $::env(REPORTS_DIR)/spare_groups.txt w]
foreach group $::spare_groups {
  lassign $group name kind x y insts
  puts $report [format "group %s kind %s at %.3f %.3f net %s_low" $name $kind $x $y $prefix$name]
  foreach inst $insts {
    set master [$inst getMaster]
    puts $report "  [$inst getName] [$master getName]"
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
close $report
puts [format "spares: %d groups (%d grid, %d extra), %d cells, %.1f um2, %d registers beyond\
  their reach" [llength $::spare_groups] $grid_groups [expr {[llength $::spare_groups] - $grid_groups}] \
  $cells $area $missed]
