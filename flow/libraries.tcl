# CELL AND MACRO LIBRARIES AT ONE PROCESS CORNER
# Every Vt is read, since the layout uses all three. The macros have a typical view only, which
# serves at every corner.
proc read_corner_libraries { platform process } {
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
      if { [llength $found] != 1 } {
        utl::error FLW 960 "no single $group $vt $process library ($found)"
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
}

# ROUTED DESIGN FOR TIMING
# The libraries of one corner, the database and its routed parasitics, and the constraints with
# the tree built and the clocks propagated. The SPEF is read again after the SDC, whose port
# drivers and loads the timer takes only then.
proc read_routed_timing { platform process database spef sdc } {
  read_corner_libraries $platform $process
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
}

# KIND OF A CELL BY ITS LIBERTY VIEW
proc liberty_kind { inst } {
  set cell [get_property [sta::db_to_sta_inst $inst] liberty_cell]
  if { $cell eq "" } {
    return unknown
  }
  foreach {property kind} {is_clock_gate gate is_memory macro is_macro macro is_sequential flop
                           is_buffer buffer is_inverter inverter} {
    if { [get_property $cell $property] } {
      return $kind
    }
  }
  return logic
}
