# PIPELINE STAGES
# Registers named stageN_ inside the copies' filters and the sums, grouped by unit and stage
# (filter_stage1 to filter_stage4, sum_stage1 to sum_stage4), each with its register count, its
# count of failing D pins and its worst setup slack at D in time units (INF where none is timed).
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
    set slack [get_property [sta::db_to_sta_pin [$inst findITerm D]] slack_max]
    if { ![dict exists $stages $key] } {
      dict set stages $key [list 0 0 INF]
    }
    lassign [dict get $stages $key] count failing worst
    incr count
    if { $slack ne "INF" && $slack < 0 } {
      incr failing
    }
    if { $slack ne "INF" && ($worst eq "INF" || $slack < $worst) } {
      set worst $slack
    }
    dict set stages $key [list $count $failing $worst]
  }
  if { [dict size $stages] == 0 } {
    utl::error FLW 940 "pipeline_stages: no stageN_ register found in the copies or the sums"
  }
  return $stages
}
