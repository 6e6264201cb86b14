set platform $::env(LAYOUT_PLATFORM)
set scratch_def $::env(ECO_SCRATCH_DEF)
set routed_def $::env(ECO_ROUTED_DEF)
set drc_report $::env(ECO_DRC_REPORT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $scratch_def
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]

# NETS TO ROUTE
# Every net but the ECO's comes in as special wiring, which the routers take as fixed metal, so
# the regular nets left are exactly the ECO's.
set eco_nets {}
set held 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    incr held
  } else {
    lappend eco_nets [$net getName]
  }
}
puts "eco_route: [llength $eco_nets] nets to route, $held held"

# ROUTING
source [file join [file dirname [info script]] fastroute.tcl]
global_route
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7

# A cell added by the router (an antenna diode) would change the base layers.
if { [llength [$block getInsts]] != $cell_count } {
  puts "FAIL  eco route: the cell count moved from $cell_count to [llength [$block getInsts]]"
  exit 1
}
write_def $routed_def
