# POWER RECOVERY ON THE ROUTED DATABASE
# Cells with setup slack to spare take the next higher threshold voltage (SLVT to LVT, LVT to
# RVT) in rounds of falling spare slack. The twins of a cell differ only in their implant layers,
# so no wire moves. The repairs' -recover_power and -recover changed no cell on this design, and
# smaller drive strengths saved little power for many slew violations, so neither is used here.
namespace eval power_recover {}

# VIEWS OF SCAN_EN
# The flow times scan_en free, and the sign-off holds it at 0 in func mode and at 1 in shift mode.
# Held at 0 it changes the timer's reading of paths that it does not reach: with their flops
# swapped, the sums' adders read up to 7.6 ps less setup slack at SS than with scan_en free, where
# both read the same before. So every floor is kept in each view that it is judged in: setup free
# and at 0, hold in all three.
set power_recover::views {free {setup hold} 0 {setup hold} 1 {hold}}

proc power_recover::hold_scan_enable {value} {
  if {$value eq "free"} {
    unset_case_analysis [get_ports scan_en]
  } else {
    set_case_analysis $value [get_ports scan_en]
  }
}

# WORST SLACK BY VIEW AND CORNER, AND POWER
# Power is the tool's estimate at the first corner with its default activity, with scan_en free.
proc power_recover::figures {} {
  set figures {}
  foreach {view sides} $::power_recover::views {
    if {$view ne "free"} { power_recover::hold_scan_enable $view }
    foreach corner $::env(CORNERS) {
      foreach side $sides {
        dict set figures $view $corner $side [worst_slack -[dict get {setup max hold min} $side] -corner $corner]
      }
    }
    if {$view ne "free"} { power_recover::hold_scan_enable free }
  }
  set corner [sta::find_corner [lindex $::env(CORNERS) 0]]
  dict set figures power [expr {1e3 * [lindex [sta::design_power $corner] 3]}]
  return $figures
}

# CLOCK TREE
# Every driver of a clock net with its master and place, and the routed length of every clock net.
proc power_recover::clock_tree {} {
  set tree {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    dict set tree "net [$net getName]" [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        dict set tree "cell [$inst getName]" "[[$inst getMaster] getName] [$inst getLocation]"
      }
    }
  }
  return $tree
}

proc power_recover::slvt_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

# PORT PATHS
# Cells from the data inputs to their first registers and from the last registers to the outputs,
# both included. Port budgets count from the mean clock arrival, which the flow's constraints pin
# to one register when the tree is built and the sign-off takes anew, so the flow's slack on these
# paths is not the sign-off's. In a trial that swapped them, a scan input path read +10.9 ps in the
# flow and -14.1 ps in the sign-off.
proc power_recover::port_cells {} {
  set inputs [get_ports -quiet [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] \
    {^(core_clk|fab_clk|scan_en|scan_mode)$}]]
  set cells {}
  foreach cell [concat [get_fanout -from $inputs -flat -only_cells] [get_fanin -to [all_outputs] -flat -only_cells]] {
    dict set cells [power_recover::database_name [get_full_name $cell]] 1
  }
  return $cells
}

# CELLS THAT MAY TAKE A HIGHER THRESHOLD
# Each as name, worst setup slack over its pins, master and twin. Synchronizer flops keep their
# threshold, because a slower flop resolves metastability more slowly. Spare cells, clock gates,
# every driver of a clock net and the cells of port paths stay as they are.
proc power_recover::candidates {tree ports locked} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $locked $name] || [dict exists $tree "cell $name"] || [dict exists $ports $name]} continue
    if {[$inst isDoNotTouch]} continue
    if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master -> base vt]} continue
    if {[string match $::env(SPARE_PREFIX)* $name] || [string match *.u_sync* $name] || [string match ICG* $base]} continue
    set twin ${base}_ASAP7_75t_[dict get {SL L L R} $vt]
    if {[get_lib_cells -quiet */$twin] eq ""} continue
    set worst [power_recover::setup_slack $name]
    if {$worst < 1e6} { lappend found [list $name $worst $master $twin] }
  }
  return $found
}

proc power_recover::setup_slack {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock==0"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# CELLS OF THIS ROUND WITHIN THE GUARD
# Cells of the round whose worst setup slack in any view that times setup is under the limit.
proc power_recover::guarded {round limit} {
  set back {}
  foreach {view sides} $::power_recover::views {
    if {"setup" ni $sides} continue
    if {$view ne "free"} { power_recover::hold_scan_enable $view }
    foreach name [dict keys $round] {
      if {[power_recover::setup_slack $name] < $limit} { dict set back $name 1 }
    }
    if {$view ne "free"} { power_recover::hold_scan_enable free }
  }
  return [dict keys $back]
}

# CELLS OF THIS ROUND WITH SLOW EDGES
# A higher threshold slows a cell's output edge: an INVx3 taken from SLVT to RVT went from 230 to
# 328 ps at SS, over the library's 320 ps. Cells of the round whose output slew at the slow
# corner is over the ceiling are taken back.
proc power_recover::slewed {round ceiling} {
  set back {}
  foreach name [dict keys $round] {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $ceiling} { lappend back $name }
    }
  }
  return [lsort -unique $back]
}

# CELLS OF THIS ROUND ON PATHS UNDER THE FLOORS
# Returns the cells to take back and the failing ends that hold none of them. A swapped cell can
# also slow a path that it is not on: a twin's pin capacitance changes the net that it loads, the
# slew of a side input reaches the end, and a flop's clock pin changes the leaf of the tree that
# clocks its neighbours. So where no cell of the round is on a failing path, the cells of the
# round in the end's fan-in cone and on the leaf clock nets of its launch and capture are taken
# back. The capture of an output port is the reference pin of its external delay.
# The database escapes the brackets of a name, and the timer does not.
proc power_recover::database_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc power_recover::cell_of {pin} {
  set name [get_full_name $pin]
  set cut [string last / $name]
  if {$cut < 0} { return "" }
  return [power_recover::database_name [string range $name 0 [expr {$cut - 1}]]]
}

proc power_recover::offenders {floors round} {
  set back {}
  set stuck {}
  foreach {view sides} $::power_recover::views {
    if {$view ne "free"} { power_recover::hold_scan_enable $view }
    foreach corner $::env(CORNERS) {
      foreach side $sides {
        set limit [expr {[dict get $floors $view $corner $side] - $::power_recover::resolution}]
        set check [dict get {setup max hold min} $side]
        if {[worst_slack -$check -corner $corner] > $limit} continue
        foreach end [find_timing_paths -path_delay $check -scenes $corner -slack_max $limit \
                       -group_path_count 1000000 -endpoint_path_count 1] {
          set pins [lmap point [get_property $end points] {get_property $point pin}]
          set on_path [lmap pin $pins {power_recover::cell_of $pin}]
          set found {}
          foreach cell $on_path {
            if {[dict exists $round $cell]} { lappend found $cell }
          }
          if {[llength $found] == 0} {
            set cells [get_fanin -to [get_property $end endpoint] -flat -only_cells]
            set clock_pins {}
            if {[lindex $on_path 0] ne ""} {
              set clock_pins [get_pins -quiet -of_objects [get_cells [lindex $on_path 0]] -filter "is_clock==1"]
            }
            set capture [$end target_clk_path]
            if {$capture ne "NULL"} { lappend clock_pins [lindex [$capture pins] 0] }
            set nets [get_nets -quiet -of_objects $clock_pins]
            lappend cells {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $nets]]
            foreach cell $cells {
              set name [power_recover::database_name [get_full_name $cell]]
              if {[dict exists $round $name]} { lappend found $name }
            }
          }
          if {[llength $found] == 0} {
            lappend stuck [format "%s %s scan_en %s %.2f ps at %s" $corner $side $view \
              [get_property $end slack] [get_full_name [get_property $end endpoint]]]
          }
          foreach cell $found { dict set back $cell 1 }
        }
      }
    }
    if {$view ne "free"} { power_recover::hold_scan_enable free }
  }
  return [list [dict keys $back] $stuck]
}

# FIGURES BEFORE THE PASS
# extract_parasitics hands its result to the timer only with -for_timing.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set recover_before [power_recover::figures]
set recover_tree [power_recover::clock_tree]
set recover_ports [power_recover::port_cells]
set recover_slvt [power_recover::slvt_count]
set recover_limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# FLOORS
# A corner's setup and hold end the pass no lower than before. A slack more than the guard over
# its margin may fall to that much over it, because a swap moves the clock pins' load and with it
# slacks of ends on no swapped cell's path, and a fall of 0.1 ps in the slow corner's hold, 21 ps
# over its margin, took back every round of one layout. The floor is never over the slack before
# the pass, because a slack that starts under its margin would otherwise take back every round.
# Slacks are compared to 0.01 ps, the resolution of the reports.
set power_recover::resolution 0.01
set recover_floors {}
foreach {view sides} $power_recover::views {
  foreach corner $::env(CORNERS) {
    foreach side $sides {
      set margin $::env(POWER_RECOVER_[string toupper $side]_MARGIN)
      set before [dict get $recover_before $view $corner $side]
      dict set recover_floors $view $corner $side \
        [expr {min($before, $margin + $::env(POWER_RECOVER_SETUP_GUARD))}]
    }
  }
}
set recover_guard_limit [expr {[dict get $recover_floors free [lindex $::env(CORNERS) 0] setup] \
  + $::env(POWER_RECOVER_SETUP_GUARD)}]

# ROUNDS
# A round swaps every cell whose setup slack clears the floor and the guard by the round's step.
# It then takes back each swapped cell that is left within the guard over the setup floor or
# whose output edge is over the slew ceiling, and the swapped cells on each path that ends under
# a floor, until none is. Those cells are not
# tried again. A round that leaves an end under a floor with none of its cells in reach, or that
# has not settled after 20 passes, is taken back whole.
# The guard stands for what the sign-off's extraction and timer read apart from the flow's.
# The scan flops are under dont_use so that no repair adds one, which replace_cell warns of
# for every flop; the twin of a flop already placed is wanted here.
begin_trial
suppress_message LPN 157
set recover_original {}
set recover_locked {}
foreach step $::env(POWER_RECOVER_STEPS) {
  set round {}
  foreach candidate [power_recover::candidates $recover_tree $recover_ports $recover_locked] {
    lassign $candidate name slack master twin
    if {$slack < $recover_guard_limit + $step} continue
    replace_cell [get_cells $name] $twin
    dict set round $name $master
    if {![dict exists $recover_original $name]} { dict set recover_original $name $master }
  }
  set swapped [dict size $round]

  set taken 0
  for {set pass 1} {$pass <= 20} {incr pass} {
    lassign [power_recover::offenders $recover_floors $round] back stuck
    set back [lsort -unique [concat $back [power_recover::guarded $round $recover_guard_limit] \
      [power_recover::slewed $round $::env(POWER_RECOVER_SLEW_CEILING)]]]
    if {[llength $stuck] > 0 || [llength $back] == 0} break
    foreach name $back {
      replace_cell [get_cells $name] [dict get $round $name]
      dict unset round $name
      dict set recover_locked $name 1
    }
    incr taken [llength $back]
  }
  if {[llength $stuck] > 0 || [llength $back] > 0} {
    dict for {name master} $round { replace_cell [get_cells $name] $master }
    puts "power_recover: step $step ps: $swapped swapped, round taken back\
      ([llength $stuck] failing ends without its cells, first [lindex $stuck 0])"
  } else {
    puts "power_recover: step $step ps: $swapped swapped, $taken taken back,\
      setup [format %.2f [worst_slack -max]] hold [format %.2f [worst_slack -min]] with scan_en free"
  }
}
unsuppress_message LPN 157

# KEPT CHANGES BY KIND
set recover_changes {}
set recover_kinds {flop 0 {hold buffer} 0 logic 0}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $recover_original $name]} continue
  set master [[$inst getMaster] getName]
  set original [dict get $recover_original $name]
  if {$master eq $original} continue
  if {[get_property [lindex [get_lib_cells */$master] 0] is_sequential]} {
    set kind flop
  } elseif {[string match hold* $name]} {
    set kind {hold buffer}
  } else {
    set kind logic
  }
  dict incr recover_kinds $kind
  lappend recover_changes "$name $original $master [string map {{ } _} $kind]"
}

# ROUTE AND EXTRACT
# No pin moves, so the router only confirms the wires; its report counts the violations.
set recover_drc $::env(REPORTS_DIR)/5_power_recover_drc.rpt
file delete $recover_drc
detailed_route -output_drc $recover_drc -verbose 0
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set recover_after [power_recover::figures]

# CHECKS
set recover_misses {}
foreach {view sides} $power_recover::views {
  foreach corner $::env(CORNERS) {
    foreach side $sides {
      set value [dict get $recover_after $view $corner $side]
      set floor [dict get $recover_floors $view $corner $side]
      if {$value < $floor - $power_recover::resolution} {
        lappend recover_misses [format "%s %s with scan_en %s %.2f ps under its floor of %.2f ps" \
          $corner $side $view $value $floor]
      }
    }
  }
}
if {![file exists $recover_drc]} {
  lappend recover_misses "no router report $recover_drc"
} else {
  set report [open $recover_drc]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  if {$violations > 0} { lappend recover_misses "$violations router violations" }
}
if {[power_recover::clock_tree] ne $recover_tree} { lappend recover_misses "clock tree changed" }
set slvt [power_recover::slvt_count]
if {$slvt > $recover_slvt} { lappend recover_misses "SLVT cells rose from $recover_slvt to $slvt" }
set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
foreach kind {slew capacitance} before $recover_limits after $limits {
  if {$after > $before} { lappend recover_misses "$kind limit violations rose from $before to $after" }
}

# KEEP OR TAKE BACK
if {[llength $recover_misses] > 0} {
  end_trial -undo
  set recover_verdict "taken back ([join $recover_misses {, }])"
  set recover_changes {}
  set recover_kinds {flop 0 {hold buffer} 0 logic 0}
} else {
  end_trial -keep
  set recover_verdict kept
}
set changes [open $::env(REPORTS_DIR)/5_power_recover.txt w]
puts $changes "# instance old_master new_master kind"
puts $changes [join $recover_changes \n]
close $changes

set recover_line "power_recover: $recover_verdict, resized 0, Vt swaps [llength $recover_changes]\
  (flop [dict get $recover_kinds flop], hold buffer [dict get $recover_kinds {hold buffer}],\
  logic [dict get $recover_kinds logic])"
foreach {view sides} $power_recover::views {
  append recover_line ", scan_en $view:"
  foreach corner $::env(CORNERS) {
    foreach side $sides {
      append recover_line [format " %s %s %.2f -> %.2f" $corner $side \
        [dict get $recover_before $view $corner $side] [dict get $recover_after $view $corner $side]]
    }
  }
}
append recover_line [format ", power %s %.2f -> %.2f mW" [lindex $::env(CORNERS) 0] \
  [dict get $recover_before power] [dict get $recover_after power]]
puts $recover_line
