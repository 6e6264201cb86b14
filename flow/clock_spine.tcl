set block [ord::get_db_block]
set prefix $::env(CLOCK_SPINE_PREFIX)
source [file join [file dirname [info script]] floorplan_query.tcl]
source [file join [file dirname [info script]] libraries.tcl]

proc spine_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 970 "clock spine: no master $name"
  }
  return $master
}

proc spine_microns { value } {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A buffer of the spine centred on x y, its input on net in_net, and its output on a new net
# named after it (a netlist may not give a net and a cell one name).
proc spine_buffer { name master x y in_net } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set x0 [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
  set y0 [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block ${name}_clock]
  $out_net setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  lappend ::spine_insts $inst
  return $out_net
}

# FLOORPLAN BY QUERY
set die [$block getDieArea]
set die_x [spine_microns [$die xMax]]
set die_y [spine_microns [$die yMax]]
set ::notch_x [[odb::dbDoubleProperty_find $block notch_x] getValue]
set ::notch_y [[odb::dbDoubleProperty_find $block notch_y] getValue]
set macros [floorplan_macros $block]
set foot_top 0.0
set head_foot $die_y
foreach macro $macros {
  lassign $macro inst x0 y0 x1 y1
  if { $y0 < 1.0 } {
    set foot_top [expr {max($foot_top, $y1)}]
  }
  if { $y1 > $die_y - 1.0 } {
    set head_foot [expr {min($head_foot, $y0)}]
  }
}

# The band's middle line: between the foot row and row A in the west arm, and between the foot
# row and the notch in the lower arm.
set ::west_y [expr {($foot_top + $head_foot) / 2.0}]
set ::east_y [expr {($foot_top + $::notch_y) / 2.0}]
proc spine_y { x } {
  return [expr {$x < $::notch_x ? $::west_y : $::east_y}]
}

# TAPS
# Equal regions across the whole width, a tap at the middle of each, on the band's middle line.
set tap_count $::env(CLOCK_SPINE_TAPS)
set levels [expr {round(log($tap_count) / log(2))}]
if { 1 << $levels != $tap_count } {
  utl::error FLW 971 "clock spine: CLOCK_SPINE_TAPS $tap_count is not a power of two"
}
set pitch [expr {$die_x / $tap_count}]
set ::tap_x {}
for { set tap 0 } { $tap < $tap_count } { incr tap } {
  lappend ::tap_x [expr {($tap + 0.5) * $pitch}]
}

# CLOCK PORT AND ITS LOADS
set clock_name $::env(CLOCK_SPINE_CLOCK)
set clock_net [$block findNet $clock_name]
set port [$block findBTerm $clock_name]
if { $clock_net eq "NULL" || $port eq "NULL" } {
  utl::error FLW 972 "clock spine: no port and net $clock_name"
}
set port_box [$port getBBox]
set port_x [spine_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
if { [llength [$clock_net getITerms]] == 0 } {
  utl::error FLW 973 "clock spine: $clock_name has no loads"
}

# TRUNK AND SPINE
# A buffer under the pin drives the trunk down the pin gap into the band and along it to the
# spine's root. Each level of the spine drives two halves of the level below, the same length to
# either side, so every tap sees the same wire and the same stages. A driver whose wires add up
# to more than the reach gets repeaters at equal steps on each of them, and every wire of a
# level gets as many as its longest.
set ::spine_insts {}
set ::spine_nets {}
set ::westward_insts {}
set trunk_master [spine_master $::env(CLOCK_TRUNK_CELL)]
set node_master [spine_master $::env(CLOCK_SPINE_CELL)]
set repeater_master [spine_master $::env(CLOCK_SPINE_REPEATER_CELL)]
set tap_master [spine_master $::env(CLOCK_TAP_CELL)]
set reach $::env(CLOCK_SPINE_REACH)
set row_height [spine_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# The point at a share of the way along a path of two legs, the vertical leg first or last.
proc spine_point { x0 y0 x1 y1 share vertical_first } {
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set way [expr {$share * ($dx + $dy)}]
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  if { $vertical_first } {
    if { $way <= $dy } {
      return [list $x0 [expr {$y0 + $sy * $way}]]
    }
    return [list [expr {$x0 + $sx * ($way - $dy)}] $y1]
  }
  if { $way <= $dx } {
    return [list [expr {$x0 + $sx * $way}] $y0]
  }
  return [list $x1 [expr {$y0 + $sy * ($way - $dx)}]]
}

proc spine_repeaters { name master net x0 y0 x1 y1 count vertical_first } {
  for { set step 1 } { $step <= $count } { incr step } {
    set share [expr {double($step) / ($count + 1)}]
    lassign [spine_point $x0 $y0 $x1 $y1 $share $vertical_first] x y
    set net [spine_buffer ${name}_repeater_$step $master $x $y $net]
    lappend ::spine_nets $net
    lassign [spine_point $x0 $y0 $x1 $y1 [expr {$share + 0.01}] $vertical_first] next_x
    if { $next_x < $x } {
      lappend ::westward_insts [lindex $::spine_insts end]
    }
  }
  return $net
}

proc spine_count { length branches reach } {
  return [expr {max(0, int(ceil($length * $branches / $reach)) - 1)}]
}

# Node places, the root first and the taps last.
set places {}
for { set level 0 } { $level <= $levels } { incr level } {
  set nodes [expr {1 << $level}]
  set span [expr {$tap_count / $nodes}]
  set row {}
  for { set node 0 } { $node < $nodes } { incr node } {
    set x 0.0
    for { set tap [expr {$node * $span}] } { $tap < ($node + 1) * $span } { incr tap } {
      set x [expr {$x + [lindex $::tap_x $tap] / $span}]
    }
    lappend row [list $x [spine_y $x]]
  }
  lappend places $row
}

lassign [lindex $places 0 0] root_x root_y
set trunk_y [expr {$die_y - 2 * $row_height}]
set trunk_net [spine_buffer ${prefix}_trunk $trunk_master $port_x $trunk_y $clock_net]
lappend ::spine_nets $trunk_net
set trunk_length [expr {abs($port_x - $root_x) + abs($trunk_y - $root_y)}]
set parents [list [spine_repeaters ${prefix}_trunk $repeater_master $trunk_net $port_x $trunk_y \
  $root_x $root_y [spine_count $trunk_length 1 $reach] 1]]
set repeaters [list [spine_count $trunk_length 1 $reach]]
for { set level 0 } { $level <= $levels } { incr level } {
  set count 0
  if { $level > 0 } {
    for { set node 0 } { $node < (1 << $level) } { incr node } {
      lassign [lindex $places [expr {$level - 1}] [expr {$node / 2}]] x0 y0
      lassign [lindex $places $level $node] x1 y1
      set count [expr {max($count, [spine_count [expr {abs($x1 - $x0) + abs($y1 - $y0)}] 2 $reach])}]
    }
  }
  lappend repeaters $count
  set children {}
  for { set node 0 } { $node < (1 << $level) } { incr node } {
    lassign [lindex $places $level $node] x y
    set parent [lindex $parents [expr {$node / 2}]]
    if { $level > 0 } {
      lassign [lindex $places [expr {$level - 1}] [expr {$node / 2}]] x0 y0
      set parent [spine_repeaters ${prefix}_${level}_$node $repeater_master $parent $x0 $y0 $x $y $count 0]
    }
    if { $level == $levels } {
      lappend children [spine_buffer ${prefix}_tap_$node $tap_master $x $y $parent]
    } else {
      set net [spine_buffer ${prefix}_${level}_$node $node_master $x $y $parent]
      lappend children $net
      lappend ::spine_nets $net
    }
  }
  set parents $children
}
set tap_nets $parents

# POLARITY
# With inverters among the spine's cells, every tap must still drive the clock's own edge, so
# the inverting cells from the port to each tap's output must be even in number.
proc spine_inverts { inst } {
  set kind [liberty_kind $inst]
  if { $kind eq "unknown" } {
    utl::error FLW 980 "clock spine: no Liberty cell for [$inst getName]"
  }
  return [expr {$kind eq "inverter"}]
}
foreach net $tap_nets {
  set inst [[$net getFirstOutput] getInst]
  set inversions 0
  while 1 {
    incr inversions [spine_inverts $inst]
    set in_net [[$inst findITerm A] getNet]
    if { $in_net eq $clock_net } {
      break
    }
    set inst [[$in_net getFirstOutput] getInst]
  }
  if { $inversions % 2 } {
    utl::error FLW 981 "clock spine: [$net getName] is inverted ($inversions inverting cells from\
      the port); change the spine's cells or its reach"
  }
}

proc nearest_tap { x } {
  set best 0
  for { set tap 1 } { $tap < [llength $::tap_x] } { incr tap } {
    if { abs([lindex $::tap_x $tap] - $x) < abs([lindex $::tap_x $best] - $x) } {
      set best $tap
    }
  }
  return $best
}

# Gate copies go by columns of their own, which may be narrower than a tap's region.
set ::copy_pitch [expr {$die_x / $::env(CLOCK_GATE_COPY_COLUMNS)}]
proc copy_column { x } {
  return [expr {min($::env(CLOCK_GATE_COPY_COLUMNS) - 1, int($x / $::copy_pitch))}]
}

proc iterm_x { iterm } {
  set box [[$iterm getInst] getBBox]
  return [spine_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc is_gate { inst } {
  return [string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]
}

# GATES AT THE CENTROID OF THEIR LOADS
# Deepest gates first, so that a parent's centroid counts its child gates where they will stand.
proc gate_tree { net } {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [is_gate $inst] } {
      set gates [concat [gate_tree [[$inst findITerm GCLK] getNet]] $gates]
      lappend gates $inst
    }
  }
  return $gates
}

proc gate_to_centroid { gate } {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if { $count > 0 } {
    set master [$gate getMaster]
    $gate setLocation [expr {round($sum_x / $count - [$master getWidth] / 2.0)}] \
      [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
  }
}

# GATE COPIES BY COLUMN
# A gate whose loads lie in several columns gets a copy in each column that holds at least
# CLOCK_GATE_COPY_LOADS of them, with the same enable and test enable, so that the spine and
# not the gate's own tree carries the distance. Fewer loads go with the nearest copy. Children
# are copied before their parents, and a child's copy stays behind the copy of its parent in its
# own column, so every register keeps the gates that it had.
set gates [gate_tree $clock_net]
set copies 0
set copy_rows {}
foreach gate $gates {
  gate_to_centroid $gate
  set out_net [[$gate findITerm GCLK] getNet]
  set by_column [dict create]
  foreach load [$out_net getITerms] {
    if { [$load isInputSignal] } {
      dict lappend by_column [copy_column [iterm_x $load]] $load
    }
  }
  set kept {}
  dict for {column column_loads} $by_column {
    if { [llength $column_loads] >= $::env(CLOCK_GATE_COPY_LOADS) } {
      lappend kept $column
    }
  }
  if { [llength $kept] < 2 } {
    continue
  }
  set home [copy_column [iterm_x [$gate findITerm CLK]]]
  if { [lsearch $kept $home] < 0 } {
    set home [lindex $kept 0]
  }
  set nets [dict create $home $out_net]
  set insts [list $gate]
  foreach column $kept {
    if { $column == $home } {
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_column$column"]
    set copy_net [odb::dbNet_create $block "[$out_net getName]_column$column"]
    $copy_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    $copy setLocation {*}[$gate getLocation]
    $copy setPlacementStatus PLACED
    dict set nets $column $copy_net
    lappend insts $copy
    lappend copy_rows [list [$copy getName] [$gate getName] [llength [dict get $by_column $column]]]
    incr copies
  }
  dict for {column column_loads} $by_column {
    set best [lindex $kept 0]
    foreach other $kept {
      if { abs($other - $column) < abs($best - $column) } {
        set best $other
      }
    }
    foreach load $column_loads {
      $load disconnect
      $load connect [dict get $nets $best]
    }
  }
  foreach inst $insts {
    gate_to_centroid $inst
  }
}
set gates [gate_tree $clock_net]
puts "clock_spine: $copies gate copies by column, [llength $gates] gates"

# The copies' report pairs each copy with its gate for the equivalence proof of the layout.
set report [open $::env(REPORTS_DIR)/clock_gate_copies.txt w]
puts $report "copy gate loads"
foreach row $copy_rows {
  puts $report [join $row " "]
}
puts $report "gate copies $copies"
close $report

# SINKS TO THE TAPS
# Registers and gates whose clock is the port take the tap nearest in x. A macro takes the tap
# at its channel's mouth, and the macros of a channel closed at the north edge share a buffer
# in the channel beside their clock pins, which stand at the closed end.
set channels [floorplan_channels $macros]
set channel_master [spine_master $::env(CLOCK_CHANNEL_CELL)]
set channel_of [dict create]
set channel_nets {}
set channel_index 0
foreach channel $channels {
  lassign $channel x0 y0 x1 y1 west east
  set x [expr {($x0 + $x1) / 2.0}]
  set tap [nearest_tap $x]
  if { $y1 > $die_y - 1.0 } {
    set pin_y 0.0
    foreach macro [list $west $east] {
      set box [[$macro findITerm $::env(CLOCK_MACRO_PIN)] getBBox]
      set pin_y [expr {$pin_y + [spine_microns [expr {([$box yMin] + [$box yMax]) / 2}]] / 2.0}]
    }
    set net [spine_buffer ${prefix}_channel_$channel_index $channel_master $x \
      [expr {$pin_y - $row_height}] [lindex $tap_nets $tap]]
    lappend channel_nets $net
    incr channel_index
  } else {
    set net [lindex $tap_nets $tap]
  }
  dict set channel_of [$west getName] $net
  dict set channel_of [$east getName] $net
}
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [lsearch -exact $::spine_insts $inst] >= 0 || ![$iterm isInputSignal] } {
    continue
  }
  if { [[$inst getMaster] isBlock] } {
    if { ![dict exists $channel_of [$inst getName]] } {
      utl::error FLW 974 "clock spine: macro [$inst getName] stands in no channel"
    }
    set net [dict get $channel_of [$inst getName]]
    set kind macros
  } else {
    set net [lindex $tap_nets [nearest_tap [iterm_x $iterm]]]
    set kind [expr {[is_gate $inst] ? "gates" : "registers"}]
  }
  $iterm disconnect
  $iterm connect $net
  dict incr sinks "[$net getName] $kind"
}

# RULES AND HOLDS
# The spine's nets take a rule of wide wires on M6 and M7 (the layers' widths table allows
# 0.032 um and then 0.16 um) with double spacing, and keep to those layers. Its cells are kept
# from resizing and removal.
create_ndr -name ${prefix}_rule -width [list M6:M7 $::env(CLOCK_SPINE_WIDTH)] -spacing *2
foreach net [concat $::spine_nets $channel_nets] {
  assign_ndr -ndr ${prefix}_rule -net [$net getName]
  set_net_routing -layers $::env(CLOCK_SPINE_LAYERS) [$net getName]
  set_dont_touch [$net getName]
}
foreach inst $::spine_insts {
  set_dont_touch [$inst getName]
}
detailed_placement

# A repeater has its input pin on the west and its output on the east. One that carries the clock
# westward is mirrored, so that its two wide nets leave on opposite sides and never run back over
# it side by side on M6, which left a spacing fault that the router could not clear.
foreach inst $::westward_insts {
  $inst setOrient [dict get {R0 MY MX R180 MY R0 R180 MX} [$inst getOrient]]
}
foreach inst $::spine_insts {
  $inst setPlacementStatus FIRM
}

# BUILDER BELOW THE TAPS
# The builder starts from the port but leaves the spine's nets as they are, so it grows the
# trees below the taps and through each gate and keeps the spine's cells and wires.
set skipped {}
foreach net [concat $::spine_nets $channel_nets] {
  lappend skipped [$net getName]
}
set_cts_config -skip_nets $skipped

# REPORT
foreach inst $::spine_insts {
  set box [$inst getBBox]
  puts [format "clock_spine: %s %s at %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [spine_microns [$box xMin]] [spine_microns [$box yMin]] [$inst getOrient]]
}
foreach key [lsort [dict keys $sinks]] {
  puts "clock_spine: sinks $key [dict get $sinks $key]"
}
puts "clock_spine: [llength $::spine_insts] cells, $tap_count taps at a pitch of\
  [format %.2f $pitch] um, band middle y [format %.2f $::west_y] west and [format %.2f $::east_y]\
  east, repeaters by level $repeaters, [llength $gates] gates at their loads' centroid,\
  [llength $skipped] nets left to the spine"
