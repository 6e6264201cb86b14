# DATABASE OF THE ECO'S LAYOUT
# The ECO's result is a DEF; the hand-off scripts read a database. Two things of the base database
# are not in a DEF: the floorplan's notch, kept as properties of the block, and the resistance and
# capacitance per layer and cut that the flow set from the platform's RC table, which the
# extraction takes for the vias. A first session reads both from the base database and the second
# sets them again. Without the second, a database of the unchanged base DEF extracted 25% more
# resistance than the flow's database and its FF clock arrived 9.4 ps later (runs, Release 1.3).
if { $::env(ECO_STEP) eq "properties" } {
  read_db $::env(ECO_BASE_DB)
  set block [ord::get_db_block]
  set out [open $::env(ECO_PROPERTIES) w]
  foreach name {notch_x notch_y} {
    set property [odb::dbDoubleProperty_find $block $name]
    if { $property eq "NULL" } {
      utl::error FLW 980 "eco_odb: the base database has no $name property"
    }
    puts $out "odb::dbDoubleProperty_create \[ord::get_db_block\] $name [$property getValue]"
  }
  # The platform's RC table names M1 to M9 and V1 to V8; V0, V9 and Pad carry no values.
  foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    set layer [[ord::get_db_tech] findLayer $name]
    if { $layer eq "NULL" || [$layer getResistance] <= 0 } {
      utl::error FLW 981 "eco_odb: layer $name of the base database has no resistance"
    }
    puts $out "set layer \[\[ord::get_db_tech\] findLayer $name\]"
    puts $out "\$layer setResistance [$layer getResistance]"
    puts $out "\$layer setCapacitance [$layer getCapacitance]"
    puts $out "\$layer setEdgeCapacitance [$layer getEdgeCapacitance]"
  }
  close $out
} else {
  foreach lef $::env(ECO_LEFS) {
    read_lef $lef
  }
  read_def $::env(ECO_DEF)
  source $::env(ECO_PROPERTIES)
  write_db $::env(ECO_DB)
}
