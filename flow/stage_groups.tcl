# PIPELINE STAGES
# Registers named stageN_ inside the copies' filters and the sums, grouped by unit and stage
# (filter_stage1 to filter_stage4, sum_stage1 to sum_stage4), each with its register count, its
# count of failing end points, its worst setup slack in time units (INF where none is timed) and
# its count of clock gate enables. A gate's enable counts with the stage of the registers that
# it clocks, as its path ends one stage early at the gate.

# The stage of the first stage register behind a clock gate, through the tree's buffers.
proc gate_stage { inst } {
  set nets [list [[$inst findITerm GCLK] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        set name [string map {\\ {}} [$load getName]]
        if { [[$load getMaster] isSequential] } {
          if { [regexp {^g_slot\[[0-9]+\]\.(u_copy|u_sse)\..*stage([0-9]+)_} $name -> unit number] } {
            return [expr {$unit eq "u_sse" ? "sum" : "filter"}]_stage$number
          }
        } else {
          foreach output [$load getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

proc stage_add { stages_name key slack registers enables } {
  upvar 1 $stages_name stages
  if { ![dict exists $stages $key] } {
    dict set stages $key [list 0 0 INF 0]
  }
  lassign [dict get $stages $key] count failing worst gates
  incr count $registers
  incr gates $enables
  if { $slack ne "INF" && $slack < 0 } {
    incr failing
  }
  if { $slack ne "INF" && ($worst eq "INF" || $slack < $worst) } {
    set worst $slack
  }
  dict set stages $key [list $count $failing $worst $gates]
}

proc pipeline_stages { block } {
  set stages [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { ![regexp {^g_slot\[[0-9]+\]\.(u_copy|u_sse)\..*stage([0-9]+)_} $name -> unit number] } {
      continue
    }
    if { ![[$inst getMaster] isSequential] } {
      continue
    }
    set key [expr {$unit eq "u_sse" ? "sum" : "filter"}]_stage$number
    stage_add stages $key [get_property [sta::db_to_sta_pin [$inst findITerm D]] slack_max] 1 0
  }
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set key [gate_stage $inst]
    if { $key ne "" } {
      stage_add stages $key [get_property [sta::db_to_sta_pin [$inst findITerm ENA]] slack_max] 0 1
    }
  }
  if { [dict size $stages] == 0 } {
    utl::error FLW 940 "pipeline_stages: no stageN_ register found in the copies or the sums"
  }
  return $stages
}

# CLOCK GATE ENABLES
# Every clock gate's enable: the count, the count that fail and the worst setup slack.
proc gate_enables { block } {
  set totals [dict create all {0 0 INF 0}]
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      stage_add totals all [get_property [sta::db_to_sta_pin [$inst findITerm ENA]] slack_max] 0 1
    }
  }
  lassign [dict get $totals all] registers failing worst count
  return [list $count $failing $worst]
}
