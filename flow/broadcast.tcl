# Cells that repair builds carry no module in their name. Such a cell belongs to a copy when
# everything that it drives, followed up to depth cells on, lies in that one copy. Repair can
# rebuild a sum's carry chain as a string of such cells, so the search goes 12 cells deep.
proc flat_cell_copy { inst copy_pattern depth } {
  if { [string first . [$inst getName]] >= 0 || [[$inst getMaster] isSequential] || $depth == 0 } {
    return ""
  }
  set owners {}
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [set net [$output getNet]] eq "NULL" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      return ""
    }
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set next [$load getInst]
      if { [regexp $copy_pattern [string map {\\ {}} [$next getName]] copy] } {
        set owner copy[regsub -all {[^0-9]} $copy {}]
      } else {
        set owner [flat_cell_copy $next $copy_pattern [expr {$depth - 1}]]
      }
      if { $owner eq "" } {
        return ""
      }
      if { $owner ni $owners } {
        lappend owners $owner
      }
    }
  }
  return [expr {[llength $owners] == 1 ? [lindex $owners 0] : ""}]
}

# The copy that a load's cell belongs to (copyN), by its name or else by its fan-out, or "" for
# the shared logic.
proc cell_copy { inst copy_pattern } {
  if { [regexp $copy_pattern [string map {\\ {}} [$inst getName]] copy] } {
    return copy[regsub -all {[^0-9]} $copy {}]
  }
  return [flat_cell_copy $inst $copy_pattern 12]
}
