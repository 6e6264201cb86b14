set out $::env(HANDOFF_DIR)
set work $out/work
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE AND NOTCH
# The floorplan keeps the notch corner as properties of the block.
set die [$block getDieArea]
foreach key {notch_x notch_y} {
  set property [odb::dbDoubleProperty_find $block $key]
  if { $property eq "NULL" } {
    utl::error FLW 962 "handoff: the database has no $key property"
  }
  set $key [$property getValue]
}
set outline [open $work/outline.txt w]
puts $outline [format "die %.4f %.4f %.4f %.4f" [expr {double([$die xMin]) / $dbu}] \
  [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] \
  [expr {double([$die yMax]) / $dbu}]]
puts $outline [format "notch %.4f %.4f" $notch_x $notch_y]

# SUPPLY SHAPES
# The M8 and M9 straps become the supply pins. Every other supply shape only widens the
# obstruction of its layer where it reaches past the outline or into the notch.
set supplies 0
foreach net [$block getNets] {
  if { ![$net isSpecial] || [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  incr supplies
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      puts $outline [format "shape %s %s %s %.4f %.4f %.4f %.4f" [$net getName] [$net getSigType] \
        [[$box getTechLayer] getName] [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
close $outline
if { $supplies != 2 } {
  utl::error FLW 963 "handoff: $supplies supply nets, expected VDD and VSS"
}

# ABSTRACT
# Every layer is blocked over the whole die here. handoff_lef.py cuts the notch out, keeps the
# obstructions on M1 to M7 and puts the straps in as supply pins.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

# NETLISTS
# Fillers, decaps and taps have no logic, so the timing netlist leaves them out.
set physical {}
set counts [dict create instances 0 physical 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts instances
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]] } {
    dict incr counts physical
    if { [$master getName] ni $physical } {
      lappend physical [$master getName]
    }
  }
}
write_verilog $out/lanai_dbf_physical.v
write_verilog -remove_cells $physical $out/lanai_dbf.v
set manifest [open $work/netlist_counts.txt w]
puts $manifest "instances [dict get $counts instances]"
puts $manifest "physical [dict get $counts physical]"
puts $manifest "physical_masters [lsort $physical]"
close $manifest
