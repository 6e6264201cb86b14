# The abstract is read into an empty design after the kit's technology LEF, and dumped as the
# reader sees it.
read_lef $::env(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster lanai_dbf]
if { $master eq "NULL" } {
  utl::error FLW 971 "handoff: the LEF holds no macro lanai_dbf"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns { value } {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

set dump [open $::env(HANDOFF_DUMP) w]
puts $dump "macro [$master getName] [$master getType] [microns [$master getWidth]] [microns [$master getHeight]]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $dump "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName]\
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
  }
}
foreach box [$master getObstructions] {
  puts $dump "obs [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]]\
    [microns [$box xMax]] [microns [$box yMax]]"
}
puts $dump "end"
close $dump
