# DATABASE OF THE ECO'S LAYOUT
# The ECO's result is a DEF; the hand-off scripts read a database. The floorplan's notch is kept
# as properties of the block, which a DEF does not carry, so a first session reads them from the
# base database and the second sets them again.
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
  close $out
} else {
  foreach lef $::env(ECO_LEFS) {
    read_lef $lef
  }
  read_def $::env(ECO_DEF)
  source $::env(ECO_PROPERTIES)
  write_db $::env(ECO_DB)
}
