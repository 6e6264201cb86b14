source [file join [file dirname [info script]] broadcast.tcl]
set block [ord::get_db_block]
set limit $::env(CLONE_MAX_LOADS)
set copy_pattern $::env(CLONE_COPY_PATTERN)
estimate_parasitics -placement

# Repeaters are the cells that Liberty marks as buffers or inverters.
set ::clone_repeaters [dict create]
foreach cell [get_lib_cells */*] {
  if { [get_property $cell is_buffer] } {
    dict set ::clone_repeaters [get_name $cell] buffer
  } elseif { [get_property $cell is_inverter] } {
    dict set ::clone_repeaters [get_name $cell] inverter
  }
}

# Walks the repeater tree under a net and returns its leaf loads with the count of
# inversions on the way (even or odd); the repeaters go into the list named by trees.
proc clone_leaf_loads { net parity trees_name } {
  upvar 1 $trees_name trees
  set leaves {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [dict exists $::clone_repeaters $master] && ![$inst isDoNotTouch] } {
      lappend trees $inst
      set next [expr {[dict get $::clone_repeaters $master] eq "buffer" ? $parity : 1 - $parity}]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          set leaves [concat $leaves [clone_leaf_loads [$output getNet] $next trees]]
        }
      }
    } else {
      lappend leaves [list $iterm $parity]
    }
  }
  return $leaves
}

proc clone_center { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc clone_split_loads { iterms limit } {
  if { [llength $iterms] <= $limit } {
    return [list $iterms]
  }
  set items {}
  foreach iterm $iterms {
    lappend items [list {*}[clone_center [list $iterm]] $iterm]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lmap item [lsort -integer -index $axis $items] {lindex $item 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clone_split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [clone_split_loads [lrange $sorted $half end] $limit]]
}

proc clone_worst_slack { iterms } {
  set worst ""
  foreach iterm $iterms {
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if { $slack ne "INF" && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format "%.1f" $worst]}]
}

# BROADCAST REGISTERS AND THEIR LOADS BY COPY
set registers {}
foreach inst [$block getInsts] {
  if { [string match $::env(CLONE_PATTERN) [$inst getName]] && [[$inst getMaster] isSequential] } {
    lappend registers $inst
  }
}
if { [llength $registers] == 0 } {
  utl::error FLW 930 "clone: no register matches $::env(CLONE_PATTERN)"
}
set inverter [[ord::get_db] findMaster $::env(CLONE_INVERTER)]

set report [open $::env(REPORTS_DIR)/clone_loads.txt w]
puts $report [format "%-64s %-10s %-64s %5s %8s" register copy driver loads slack_ps]
set cloned 0
set clones 0
set kept 0
set clone_pins {}
foreach register $registers {
  set output [$register findITerm QN]
  set net [$output getNet]
  if { $net eq "NULL" } {
    continue
  }
  set trees {}
  set leaves [clone_leaf_loads $net 0 trees]
  set groups [dict create]
  set shared 0
  foreach leaf $leaves {
    set copy ""
    set inst [[lindex $leaf 0] getInst]
    if { [[[lindex $leaf 0] getMTerm] getName] ne "SI" } {
      set owner [cell_copy $inst $copy_pattern]
      if { $owner ne "" } {
        set copy "g_slot\[[regsub -all {[^0-9]} $owner {}]\]"
      }
      if { $copy eq "" } {
        incr shared
      }
    }
    dict lappend groups $copy $leaf
  }

  # Scan inputs stay with the register itself, so the chains keep their order.
  # A register whose loads lie in one copy within the limit, or in the shared logic alone,
  # keeps them. Every other one is cloned, whatever its slack, so that no register drives two
  # copies or a copy and the shared logic.
  set copies [llength [lsearch -all -inline -not [dict keys $groups] ""]]
  set spread [expr {$copies > 1 || ($copies == 1 && $shared > 0)}]
  dict for {copy members} $groups {
    if { $copy ne "" && [llength $members] > $limit } {
      set spread 1
    }
  }
  set before [clone_worst_slack [list $output]]
  if { !$spread } {
    puts $report [format "%-64s %-10s %-64s %5d %8s" [$register getName] kept [$register getName] \
      [llength $leaves] $before]
    incr kept
    continue
  }

  # REWIRE
  # The repeater tree goes; every group of at most the limit gets its own register, which
  # drives the even leaves from QN and the odd ones through one inverter. The register itself
  # takes the loads outside the copies, or else the first group. A clone shares D, CLK, SE and
  # SI with its register, so it holds the same value in both modes and stays off the chain.
  foreach leaf $leaves {
    [lindex $leaf 0] disconnect
  }
  foreach repeater $trees {
    set repeater_nets [lmap repeater_pin [$repeater getITerms] {
      expr {[$repeater_pin isOutputSignal] ? [$repeater_pin getNet] : "NULL"}
    }]
    odb::dbInst_destroy $repeater
    foreach repeater_net $repeater_nets {
      if { $repeater_net ne "NULL" } {
        odb::dbNet_destroy $repeater_net
      }
    }
  }
  set driver $register
  foreach copy [lsort -dictionary [dict keys $groups]] {
    set members [dict get $groups $copy]
    set index 0
    foreach group [clone_split_loads [lmap leaf $members {lindex $leaf 0}] $limit] {
      if { $driver eq "" } {
        set name "[$register getName]_clone[regsub -all {[^0-9]} $copy {}]_$index"
        set driver [odb::dbInst_create $block [$register getMaster] $name]
        foreach pin {D CLK SE SI} {
          set iterm [$register findITerm $pin]
          if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
            [$driver findITerm $pin] connect [$iterm getNet]
          }
        }
        odb::dbNet_create $block "${name}_qn"
        [$driver findITerm QN] connect [$block findNet "${name}_qn"]
        incr clones
        lappend clone_pins [$driver findITerm QN]
      }
      set driver_net [[$driver findITerm QN] getNet]
      set location [clone_center $group]
      if { $driver ne $register } {
        # Halfway between the register and its loads, so that neither the shared D net nor
        # the clone's own net carries the whole distance.
        set origin [clone_center [list $output]]
        $driver setLocation [expr {([lindex $origin 0] + [lindex $location 0]) / 2}] \
          [expr {([lindex $origin 1] + [lindex $location 1]) / 2}]
        $driver setPlacementStatus PLACED
      }
      set odd_net ""
      foreach iterm $group {
        set parity [lindex [lsearch -inline -index 0 $members $iterm] 1]
        if { $parity == 0 } {
          $iterm connect $driver_net
          continue
        }
        if { $odd_net eq "" } {
          set name "[$driver getName]_inverter"
          set odd [odb::dbInst_create $block $inverter $name]
          set odd_net [odb::dbNet_create $block "${name}_y"]
          [$odd findITerm A] connect $driver_net
          [$odd findITerm Y] connect $odd_net
          $odd setLocation {*}$location
          $odd setPlacementStatus PLACED
        }
        $iterm connect $odd_net
      }
      puts $report [format "%-64s %-10s %-64s %5d %8s" [$register getName] \
        [expr {$copy eq "" ? "outside" : $copy}] [$driver getName] [llength $group] $before]
      set driver ""
      incr index
    }
  }
  incr cloned
}

estimate_parasitics -placement
set after [clone_worst_slack $clone_pins]
puts $report "registers cloned $cloned, clones $clones, registers kept $kept, worst slack at the clones $after ps"
close $report
puts "clone: $cloned registers cloned into $clones clones, $kept kept, worst slack at the clones $after ps"
