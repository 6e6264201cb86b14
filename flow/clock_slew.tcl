# CLOCK SLEW AT EVERY PIN OF THE TREE
# Reads the routed design at one corner and prints the slew at every clock pin: registers, clock
# gates, macros and the inputs of the tree's buffers. A report only; it judges nothing.
source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries $::env(LAYOUT_PLATFORM) $::env(REPORTS_CORNER)
read_db $::env(REPORTS_DATABASE)
read_spef $::env(REPORTS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORTS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set worst 0.0
set worst_pin ""
set count 0
set over 0
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match ICG* [$master getName]] } {
    lassign {gate CLK} kind pin_name
  } elseif { [$master isBlock] } {
    lassign {macro clk} kind pin_name
  } elseif { [$master isSequential] } {
    lassign {register CLK} kind pin_name
  } elseif { [string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]] } {
    lassign {buffer A} kind pin_name
  } else {
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" } {
    continue
  }
  set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
  if { $slew eq "INF" || $slew eq "" } {
    continue
  }
  incr count
  if { $slew > 60.0 } {
    incr over
  }
  if { ![dict exists $kinds $kind] || $slew > [dict get $kinds $kind] } {
    dict set kinds $kind $slew
  }
  if { $slew > $worst } {
    set worst $slew
    set worst_pin "[$inst getName]/$pin_name"
  }
}
puts [format "corner %s: %d clock pins, %d over 60 ps, worst %.1f ps at %s" \
  $::env(REPORTS_CORNER) $count $over $worst $worst_pin]
dict for {kind slew} $kinds {
  puts [format "  %-8s worst %.1f ps" $kind $slew]
}
