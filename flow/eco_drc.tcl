set platform $::env(LAYOUT_PLATFORM)
set check_def $::env(ECO_CHECK_DEF)
set report $::env(ECO_DRC_REPORT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $check_def

# ROUTER DRC OF THE WHOLE LAYOUT
# The count is taken from the markers and from the report, which must agree; a missing marker
# category means that the check did not run.
drt::check_drc -output_file $report
set category [[ord::get_db_block] findMarkerCategory DRC]
if { $category eq "NULL" } {
  puts "FAIL  router DRC: no markers after the check"
  exit 1
}
set markers [$category getMarkerCount]
set stream [open $report r]
set listed [regexp -all -line {^violation type:} [read $stream]]
close $stream
if { $markers != $listed } {
  puts "FAIL  router DRC: $markers markers, but $listed violations in $report"
  exit 1
}
if { $markers > 0 } {
  puts "FAIL  router DRC: $markers violations on [file tail $check_def], listed in $report"
  exit 1
}
puts "PASS  router DRC: 0 violations on [file tail $check_def]"
