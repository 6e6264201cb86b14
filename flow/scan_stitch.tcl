set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]
set fanout $::env(SCAN_ENABLE_FANOUT)

source [file join [file dirname [info script]] scan_nets.tcl]

proc scan_location { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follows a clock net back through buffers, inverters and clock gates to its port.
proc scan_clock_port { net } {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set input ""
    foreach pin {CLK A} {
      if { [$driver findITerm $pin] ne "NULL" } {
        set input [$driver findITerm $pin]
        break
      }
    }
    if { $input eq "" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS BY CLOCK
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set port [scan_clock_port [[$inst findITerm CLK] getNet]]
  if { $port eq "" } {
    utl::error FLW 920 "scan: no clock port found for [$inst getName]"
  }
  dict lappend domains $port $inst
}
set total 0
dict for {port insts} $domains {
  incr total [llength $insts]
  puts "scan: [llength $insts] scan flops on $port"
}

# CHAINS PER CLOCK
# Chains follow the flop count of each clock, at least one each, by largest remainder.
set shares [dict create]
set remainders {}
set given 0
dict for {port insts} $domains {
  set exact [expr {double($chain_count) * [llength $insts] / $total}]
  set whole [expr {max(1, int($exact))}]
  dict set shares $port $whole
  lappend remainders [list $port [expr {$exact - $whole}]]
  incr given $whole
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if { $given >= $chain_count } {
    break
  }
  dict incr shares [lindex $item 0]
  incr given
}
if { $given != $chain_count } {
  utl::error FLW 921 "scan: $given chains for $chain_count scan ports"
}

proc scan_compare_y { sign a b } {
  set ya [lindex [scan_location $a] 1]
  set yb [lindex [scan_location $b] 1]
  return [expr {$sign * ($ya < $yb ? -1 : ($ya > $yb ? 1 : 0))}]
}

# ORDER BY LOCATION
# A clock's flops are cut into strips by x, equal in count. Each strip runs south along its
# west half and back north along its east half, so both ends lie near the scan pins on the
# north edge. The flops behind one clock gate follow each other, placed as one item at their
# centre: a chain step between two branches of the tree carries their skew into a shift path
# that has almost no logic, and each such step needs hold buffers.
proc scan_gated_net { inst } {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      return $net
    }
  }
  return ""
}

proc scan_items { insts } {
  set groups [dict create]
  set items {}
  foreach inst $insts {
    set net [scan_gated_net $inst]
    if { $net eq "" } {
      lappend items [list {*}[scan_location $inst] [list $inst]]
    } else {
      dict lappend groups $net $inst
    }
  }
  dict for {net members} $groups {
    # A gate of the RTL clocks a whole unit, whose flops keep their own places.
    if { [llength $members] > 64 } {
      foreach inst $members {
        lappend items [list {*}[scan_location $inst] [list $inst]]
      }
      continue
    }
    set x 0
    set y 0
    foreach inst $members {
      lassign [scan_location $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $members]
    lappend items [list [expr {$x / $count}] [expr {$y / $count}] $members]
  }
  return $items
}

# Splits items, in order, where the running count of their flops passes each share.
proc scan_cut { items parts } {
  set total [tcl::mathop::+ 0 {*}[lmap item $items {llength [lindex $item 2]}]]
  set cuts {}
  set current {}
  set count 0
  set part 1
  foreach item $items {
    if { $part < $parts && $count >= double($total) * $part / $parts && [llength $current] } {
      lappend cuts $current
      set current {}
      incr part
    }
    lappend current $item
    incr count [llength [lindex $item 2]]
  }
  lappend cuts $current
  return $cuts
}

set chains {}
dict for {port insts} $domains {
  set strips [dict get $shares $port]
  set placed [lsort -integer -index 0 [scan_items $insts]]
  foreach members [scan_cut $placed $strips] {
    lassign [scan_cut $members 2] west east
    set down [lsort -integer -decreasing -index 1 $west]
    set up [lsort -integer -increasing -index 1 $east]
    set order {}
    foreach item $down {
      foreach inst [lsort -command {scan_compare_y -1} [lindex $item 2]] {
        lappend order $inst
      }
    }
    foreach item $up {
      foreach inst [lsort -command {scan_compare_y 1} [lindex $item 2]] {
        lappend order $inst
      }
    }

    # A chain must not end on a synchronizer's first stage.
    set last [expr {[llength $order] - 1}]
    while { $last > 0 && [string match $::env(SCAN_SYNC_PATTERN) [[lindex $order $last] getName]] } {
      incr last -1
    }
    if { $last < [llength $order] - 1 } {
      set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] \
        [list [lindex $order $last]]]
    }
    lappend chains [list $port $order]
  }
}

# STITCH
# SDFH has only QN, so every stage inverts the shifted data.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain port order
  set net [scan_port_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [scan_output_net $inst QN]
  }

  # The scan output takes a buffer of its own; the tie cell that held it low is removed.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$bterm getNet]
  if { $old_net ne "NULL" } {
    $bterm disconnect
    scan_remove_dangling $old_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  set out_net [odb::dbNet_create $block "scan_out_net_$index"]
  [$buffer findITerm Y] connect $out_net
  $bterm connect $out_net
  # Halfway to the pin, so that the last flop and the buffer each drive half the distance.
  lassign [scan_location [lindex $order end]] flop_x flop_y
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setLocation [expr {($flop_x + $pin_x) / 2}] [expr {($flop_y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED

  puts $report "chain $index clock $port length [llength $order] in scan_in\[$index\] out scan_out\[$index\]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan: chain $index on $port, [llength $order] flops"
  incr index
}
close $report

# The clock tree step stitches the chains again by clock leaf and writes scan_chains.txt anew, so
# the placed order is kept for the checks of the placed design.
file copy -force $::env(REPORTS_DIR)/scan_chains.txt $::env(REPORTS_DIR)/scan_chains_place.txt

# SCAN ENABLE TREE
# Loads are split by median cuts along the longer side until a group fits one buffer; the
# buffers then form the loads of the next level, up to the port.
proc scan_split_groups { items limit } {
  if { [llength $items] <= $limit } {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [scan_split_groups [lrange $sorted $half end] $limit]]
}

set loads {}
foreach chain $chains {
  foreach inst [lindex $chain 1] {
    lappend loads [list {*}[scan_location $inst] [$inst findITerm SE]]
  }
}
# The clock gates' test enables and any other reader of scan_en join the tree too, so that no
# load is left on the port's own net.
set root [scan_port_net scan_en]
set chained [dict create]
foreach item $loads {
  dict set chained [lindex $item 2] 1
}
foreach iterm [$root getITerms] {
  if { [$iterm isInputSignal] && ![dict exists $chained $iterm] } {
    lappend loads [list {*}[scan_location [$iterm getInst]] $iterm]
  }
}

set level 0
set buffers 0
while { [llength $loads] > $fanout } {
  set next {}
  foreach group [scan_split_groups $loads $fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$buffers"]
    set net [odb::dbNet_create $block "scan_en_net_${level}_$buffers"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr buffers
  }
  set loads $next
  incr level
}
foreach item $loads {
  [lindex $item 2] connect $root
}
puts "scan: scan_en tree of $buffers buffers in $level levels"
