# The netlist is read back against the kit's cell and macro LEFs alone, so a cell that the kit
# does not have, or a line that the reader cannot take, stops the link.
set platform $::env(LAYOUT_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $::env(HANDOFF_NETLIST)
link_design lanai_dbf

set block [ord::get_db_block]
set counts [dict create instances 0 physical 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts instances
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]] } {
    dict incr counts physical
  }
  if { [$master isBlock] } {
    dict incr counts macros
  }
}
set dump [open $::env(HANDOFF_DUMP) w]
puts $dump "netlist $::env(HANDOFF_NETLIST)"
dict for {key value} $counts {
  puts $dump "$key $value"
}
puts $dump "ports [llength [$block getBTerms]]"
puts $dump "nets [llength [$block getNets]]"
puts $dump "end"
close $dump
