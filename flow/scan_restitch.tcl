# REPEATERS
set ::restitch_repeaters [dict create]
foreach cell [get_lib_cells */*] {
  if { [get_property $cell is_buffer] } {
    dict set ::restitch_repeaters [get_name $cell] buffer
  } elseif { [get_property $cell is_inverter] } {
    dict set ::restitch_repeaters [get_name $cell] inverter
  }
}

proc restitch_is_repeater { inst } {
  return [dict exists $::restitch_repeaters [[$inst getMaster] getName]]
}

proc restitch_location { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_pin_location { name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc restitch_centroid { insts } {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [restitch_location $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Scan inputs and scan_out ports behind a net
proc restitch_loads { net } {
  set found {}
  set frontier [list $net]
  set seen [dict create [$net getId] 1]
  while { [llength $frontier] } {
    set frontier [lassign $frontier current]
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [restitch_is_repeater $inst] } {
        foreach output [$inst getITerms] {
          set output_net [$output getNet]
          if { [$output isOutputSignal] && $output_net ne "NULL" && ![dict exists $seen [$output_net getId]] } {
            dict set seen [$output_net getId] 1
            lappend frontier $output_net
          }
        }
      } elseif { [[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]] } {
        lappend found [list scan $iterm]
      }
    }
  }
  return $found
}

# Flops of one chain from scan_in to scan_out, each with its SI pins. A register clone shares
# the scan input of its flop, so its SI goes with the flop's.
proc restitch_trace { index } {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set inputs [dict create]
  while { 1 } {
    set next {}
    set clones {}
    set ports {}
    foreach load [restitch_loads $net] {
      lassign $load kind object
      if { $kind eq "port" } {
        lappend ports [$object getName]
      } elseif { [regexp {_clone[0-9]*_[0-9]+$} [[$object getInst] getName]] } {
        lappend clones $object
      } else {
        lappend next $object
      }
    }
    if { [llength $next] == 0 && [llength $clones] == 0 && $ports eq [list "scan_out\[$index\]"] } {
      return [list $flops $inputs]
    }
    if { [llength $next] != 1 || [llength $ports] } {
      utl::error FLW 1201 "scan_restitch: chain $index reaches [llength $next] scan flops and ports {$ports}\
        after [llength $flops] flops"
    }
    set inst [[lindex $next 0] getInst]
    set name [$inst getName]
    if { [dict exists $inputs $inst] } {
      utl::error FLW 1202 "scan_restitch: chain $index passes $name twice"
    }
    foreach clone $clones {
      set prefix "${name}_clone"
      if { ![string equal -length [string length $prefix] $prefix [[$clone getInst] getName]] } {
        utl::error FLW 1203 "scan_restitch: [[$clone getInst] getName] shares the scan input of $name"
      }
    }
    lappend flops $inst
    dict set inputs $inst [concat $next $clones]
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      utl::error FLW 1204 "scan_restitch: chain $index stops at $name, whose QN is open"
    }
  }
}

# Nearest clock gate and clock port above a net
proc restitch_clock { net } {
  set gate ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list $gate [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      if { $gate eq "" } {
        set gate $driver
      }
      set input [$driver findITerm CLK]
    } else {
      set input [$driver findITerm A]
    }
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return [list $gate ""]
}

# Open path from start to end: nearest neighbour, then 2-opt with both ends held
proc restitch_path { points start end } {
  set left {}
  for {set i 0} {$i < [llength $points]} {incr i} {
    lappend left $i
  }
  set order {}
  set here $start
  while { [llength $left] } {
    set best_position 0
    set best_distance -1
    set position 0
    foreach i $left {
      set distance [restitch_distance $here [lindex $points $i]]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best_distance $distance
        set best_position $position
      }
      incr position
    }
    set chosen [lindex $left $best_position]
    set left [lreplace $left $best_position $best_position]
    lappend order $chosen
    set here [lindex $points $chosen]
  }

  set path [concat [list $start] [lmap i $order {lindex $points $i}] [list $end]]
  set count [llength $order]
  for {set pass 0} {$pass < 100} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set before [lindex $path [expr {$i - 1}]]
        set after [lindex $path [expr {$j + 1}]]
        set first [lindex $path $i]
        set last [lindex $path $j]
        set gain [expr {[restitch_distance $before $first] + [restitch_distance $last $after] \
          - [restitch_distance $before $last] - [restitch_distance $first $after]}]
        if { $gain > 0 } {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set order [lreplace $order [expr {$i - 1}] [expr {$j - 1}] \
            {*}[lreverse [lrange $order [expr {$i - 1}] [expr {$j - 1}]]]]
          set improved 1
        }
      }
    }
    if { !$improved } {
      break
    }
  }
  return $order
}

# Leaf changes and Manhattan length between the ends
proc restitch_figures { order start end } {
  set changes 0
  set wire 0
  set here $start
  set leaf ""
  foreach inst $order {
    set location [restitch_location $inst]
    incr wire [restitch_distance $here $location]
    set here $location
    set inst_leaf [[$inst findITerm CLK] getNet]
    if { $leaf ne "" && $inst_leaf ne $leaf } {
      incr changes
    }
    set leaf $inst_leaf
  }
  incr wire [restitch_distance $here $end]
  return [list $changes $wire]
}

# Gate groups split by an order
proc restitch_split_groups { order group_of } {
  set split {}
  set done [dict create]
  set current ""
  foreach inst $order {
    set group [dict get $group_of $inst]
    if { $group eq $current } {
      continue
    }
    if { $current ne "" } {
      dict set done $current 1
    }
    if { $group ne "" && [dict exists $done $group] } {
      lappend split $group
    }
    set current $group
  }
  return [lsort -unique $split]
}

# CHAINS AS STITCHED
# Each chain keeps the net that fed its first scan input, behind the scan_in port and its
# buffers, and the part of its scan_out path that serves scan_out alone. The new order runs
# between the two, so both stay as they were placed.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chains {}
set chain_ends {}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [restitch_trace $index]
  lassign $chain flops inputs
  lappend chains $chain

  set first_net [[lindex [dict get $inputs [lindex $flops 0]] 0] getNet]
  set start [restitch_pin_location "scan_in\[$index\]"]
  foreach iterm [$first_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set start [restitch_location [$iterm getInst]]
    }
  }

  # The scan_out path is followed back from the port while each net holds only its driver and
  # the path. Where it meets a net with other loads (repair buffers the last QN for its functional
  # loads and scan_out together), the path is cut and only the part below moves to the new last
  # flop. The part left behind must not invert, or scan_out would change polarity, so an odd
  # part also leaves behind the repeaters below the cut down to the first inverter; the removal
  # of unloaded repeaters then takes them out.
  set old_last_net [[[lindex $flops end] findITerm QN] getNet]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set net [$out_port getNet]
  set below {}
  while { $net ne $old_last_net && [llength [$net getBTerms]] + [llength [$net getITerms]] == 2 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [restitch_is_repeater [$iterm getInst]] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    set below [linsert $below 0 $driver]
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  set cut $net
  set inversions 0
  for {set depth 0} {$net ne $old_last_net && $depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [restitch_is_repeater [$iterm getInst]] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      utl::error FLW 1205 "scan_restitch: scan_out\[$index\] is not reached from [[lindex $flops end] getName]\
        through buffers and inverters"
    }
    if { [dict get $::restitch_repeaters [[$driver getMaster] getName]] eq "inverter" } {
      incr inversions
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  set kept [llength $below]
  while { $inversions % 2 && [llength $below] } {
    set below [lassign $below left]
    if { [dict get $::restitch_repeaters [[$left getMaster] getName]] eq "inverter" } {
      incr inversions
    }
  }
  if { $cut ne $old_last_net } {
    puts "scan_restitch: chain $index scan_out path cut below the shared net [$cut getName],\
      [expr {$kept - [llength $below]}] of its $kept repeaters left behind"
  }
  if { $net ne $old_last_net || $inversions % 2 } {
    utl::error FLW 1206 "scan_restitch: the scan_out\[$index\] path of [[lindex $flops end] getName] cannot be\
      moved without changing its polarity"
  }
  set out_load $out_port
  set end [restitch_pin_location "scan_out\[$index\]"]
  if { [llength $below] } {
    foreach iterm [[lindex $below 0] getITerms] {
      if { [$iterm isInputSignal] } {
        set out_load $iterm
      }
    }
    set end [restitch_location [lindex $below 0]]
  }
  lappend chain_ends [list $first_net $out_load $start $end]
}

# LEAVES, GATES AND CLOCKS
set clock_of [dict create]
set gate_of [dict create]
set gates [dict create]
foreach chain $chains {
  foreach inst [lindex $chain 0] {
    set leaf [[$inst findITerm CLK] getNet]
    if { ![dict exists $clock_of $leaf] } {
      lassign [restitch_clock $leaf] gate port
      if { $port eq "" } {
        utl::error FLW 1207 "scan_restitch: no clock port above [$inst getName]"
      }
      dict set clock_of $leaf $port
      dict set gate_of $leaf $gate
      if { $gate ne "" } {
        dict lappend gates [[$gate findITerm ENA] getNet] $gate
      }
    }
  }
}

# The tree step copies a gate whose loads spread over several columns. A copy shares the
# enable of its original and carries the original's name and a suffix, and its flops count
# as the original's, as they did when the chains were first stitched.
set original [dict create]
dict for {enable members} $gates {
  foreach gate [lsort -unique $members] {
    set name [$gate getName]
    set base $name
    foreach other $members {
      set other_name [$other getName]
      if { [string length $other_name] < [string length $base] &&
           [string equal -length [string length "${other_name}_"] "${other_name}_" $name] } {
        set base $other_name
      }
    }
    dict set original $gate $base
  }
}

# Groups of up to 64 flops follow each other, as the first stitch keeps them.
set group_size [dict create]
foreach chain $chains {
  foreach inst [lindex $chain 0] {
    set gate [dict get $gate_of [[$inst findITerm CLK] getNet]]
    if { $gate ne "" } {
      dict incr group_size [dict get $original $gate]
    }
  }
}
set group_of [dict create]
foreach chain $chains {
  foreach inst [lindex $chain 0] {
    set gate [dict get $gate_of [[$inst findITerm CLK] getNet]]
    set group ""
    if { $gate ne "" && [dict get $group_size [dict get $original $gate]] <= 64 } {
      set group [dict get $original $gate]
    }
    dict set group_of $inst $group
  }
}

# ORDER BY LEAF
# Units are the gate groups and, for every other flop, its leaf net. Units follow a short path
# between the chain's ends, the leaves of a group the same within it, and the flops of a leaf
# the same again.
set sync_pattern $::env(SCAN_SYNC_PATTERN)
set orders {}
set index 0
foreach chain $chains ends $chain_ends {
  set flops [lindex $chain 0]
  set clocks [lsort -unique [lmap inst $flops {dict get $clock_of [[$inst findITerm CLK] getNet]}]]
  if { [llength $clocks] != 1 } {
    utl::error FLW 1208 "scan_restitch: chain $index has flops on clocks {$clocks}"
  }
  set units [dict create]
  set unit_of [dict create]
  foreach inst $flops {
    set group [dict get $group_of $inst]
    set unit [expr {$group eq "" ? [list leaf [[[$inst findITerm CLK] getNet] getName]] : [list gate $group]}]
    dict lappend units $unit $inst
    dict set unit_of $inst $unit
  }
  set keys [dict keys $units]
  set centres [lmap key $keys {restitch_centroid [dict get $units $key]}]
  lassign $ends - - start end

  set order {}
  set here $start
  set unit_order [restitch_path $centres $start $end]
  for {set position 0} {$position < [llength $unit_order]} {incr position} {
    set members [dict get $units [lindex $keys [lindex $unit_order $position]]]
    set following [expr {$position + 1 < [llength $unit_order] ? \
      [lindex $centres [lindex $unit_order [expr {$position + 1}]]] : $end}]
    set leaves [dict create]
    foreach inst $members {
      dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set leaf_members [dict values $leaves]
    set leaf_centres [lmap group $leaf_members {restitch_centroid $group}]
    set leaf_order [restitch_path $leaf_centres $here $following]
    for {set leaf 0} {$leaf < [llength $leaf_order]} {incr leaf} {
      set leaf_flops [lindex $leaf_members [lindex $leaf_order $leaf]]
      set leaf_end [expr {$leaf + 1 < [llength $leaf_order] ? \
        [lindex $leaf_centres [lindex $leaf_order [expr {$leaf + 1}]]] : $following}]
      foreach i [restitch_path [lmap inst $leaf_flops {restitch_location $inst}] $here $leaf_end] {
        lappend order [lindex $leaf_flops $i]
      }
      set here [restitch_location [lindex $order end]]
    }
  }

  # No chain ends on a synchronizer's first stage. The last flop of the same unit that is no
  # such stage takes the end, so the unit stays whole; failing that, the last of the chain.
  set last [expr {[llength $order] - 1}]
  if { [string match $sync_pattern [[lindex $order $last] getName]] } {
    set unit [dict get $unit_of [lindex $order $last]]
    set chosen -1
    for {set i $last} {$i >= 0 && $chosen < 0} {incr i -1} {
      set inst [lindex $order $i]
      if { ![string match $sync_pattern [$inst getName]] && [dict get $unit_of $inst] eq $unit } {
        set chosen $i
      }
    }
    for {set i $last} {$i >= 0 && $chosen < 0} {incr i -1} {
      if { ![string match $sync_pattern [[lindex $order $i] getName]] } {
        set chosen $i
      }
    }
    if { $chosen < 0 } {
      utl::error FLW 1209 "scan_restitch: chain $index holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $chosen $chosen] [list [lindex $order $chosen]]]
  }

  if { [llength $order] != [llength $flops] || [lsort $order] ne [lsort $flops] } {
    utl::error FLW 1210 "scan_restitch: chain $index lost or gained flops in the new order"
  }
  set split [restitch_split_groups $order $group_of]
  if { [llength $split] } {
    utl::error FLW 1211 "scan_restitch: chain $index splits [llength $split] gate groups, first [lindex $split 0]"
  }
  lappend orders [list [lindex $clocks 0] $order [llength $keys]]
  incr index
}

# RESTITCH
# Every SI, with its clones' SIs, moves to the QN net of the new previous flop, and the first to
# the net that fed the old first flop. The scan_out path found above moves to the new last flop.
# Repeaters left without a load are removed.
set removed 0
set clone_pins 0
set index 0
foreach chain $chains new $orders ends $chain_ends {
  lassign $chain flops inputs
  set order [lindex $new 1]
  lassign $ends first_net out_load
  set stale [dict create]
  foreach inst $flops {
    foreach iterm [dict get $inputs $inst] {
      dict set stale [[$iterm getNet] getName] 1
      $iterm disconnect
    }
    incr clone_pins [expr {[llength [dict get $inputs $inst]] - 1}]
  }
  dict set stale [[$out_load getNet] getName] 1
  $out_load disconnect

  set net $first_net
  foreach inst $order {
    foreach iterm [dict get $inputs $inst] {
      $iterm connect $net
    }
    set net [[$inst findITerm QN] getNet]
  }
  $out_load connect $net

  foreach name [dict keys $stale] {
    set net [$block findNet $name]
    while { $net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 } {
      set driver_pin [lindex [$net getITerms] 0]
      set driver [$driver_pin getInst]
      if { ![$driver_pin isOutputSignal] || ![restitch_is_repeater $driver] || [$driver isDoNotTouch] } {
        break
      }
      set input "NULL"
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] } {
          set input [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  incr index
}
puts "scan_restitch: $clone_pins clone scan inputs moved with their flops, $removed buffers and inverters removed"

# CHAINS AS RESTITCHED
for {set index 0} {$index < $chain_count} {incr index} {
  set traced [lindex [restitch_trace $index] 0]
  if { $traced ne [lindex $orders $index 1] } {
    utl::error FLW 1212 "scan_restitch: chain $index does not trace in its new order"
  }
}

# REPORTS
# scan_chains.txt takes the new order in the stitch's format; the stitch's own list of the placed
# order stays beside it as scan_chains_place.txt for the checks of the placed design.
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set figures [open $::env(REPORTS_DIR)/scan_restitch.txt w]
puts $figures [format "%-5s %-8s %5s %6s %6s %15s %17s" chain clock flops units leaves "leaf changes" "wire um"]
set totals {0 0 0 0 0}
set index 0
foreach chain $chains new $orders ends $chain_ends {
  lassign $new port order units
  lassign $ends - - start end
  set flops [lindex $chain 0]
  set header "chain $index clock $port length [llength $order] in scan_in\[$index\] out scan_out\[$index\]"
  puts $report $header
  foreach inst $order {
    puts $report "  [$inst getName]"
  }

  lassign [restitch_figures $flops $start $end] changes_before wire_before
  lassign [restitch_figures $order $start $end] changes_after wire_after
  set leaves [llength [lsort -unique [lmap inst $order {[[$inst findITerm CLK] getNet] getName}]]]
  puts $figures [format "%-5d %-8s %5d %6d %6d %6d -> %5d %7.1f -> %6.1f" $index $port [llength $order] $units \
    $leaves $changes_before $changes_after [expr {double($wire_before) / $dbu}] \
    [expr {double($wire_after) / $dbu}]]
  puts [format "scan_restitch: chain %d, %d flops on %d leaves, leaf changes %d -> %d, wire %.1f -> %.1f um" \
    $index [llength $order] $leaves $changes_before $changes_after [expr {double($wire_before) / $dbu}] \
    [expr {double($wire_after) / $dbu}]]
  set values [list [llength $order] $changes_before $changes_after $wire_before $wire_after]
  set totals [lmap total $totals value $values {expr {$total + $value}}]
  incr index
}
lassign $totals flop_total before_total after_total wire_before_total wire_after_total
puts $figures [format "%-5s %-8s %5d %6s %6s %6d -> %5d %7.1f -> %6.1f" all "" $flop_total "" "" $before_total \
  $after_total [expr {double($wire_before_total) / $dbu}] [expr {double($wire_after_total) / $dbu}]]
close $report
close $figures
puts [format "scan_restitch: %d flops, leaf changes %d -> %d, wire %.1f -> %.1f um" $flop_total $before_total \
  $after_total [expr {double($wire_before_total) / $dbu}] [expr {double($wire_after_total) / $dbu}]]
