set work $::env(HANDOFF_CHECK_DIR)
read_liberty $::env(HANDOFF_LIBERTY)
set cell [get_lib_cells -quiet */lanai_dbf]
if { [llength $cell] != 1 } {
  utl::error FLW 965 "handoff: the Liberty file holds no single cell lanai_dbf"
}

# PROBES OF THE BLOCK
set probes {}
set load ""
set probe_file [open $::env(HANDOFF_PROBE_FILE)]
foreach line [split [read $probe_file] \n] {
  if { [regexp {^probe (\S+) (input|output) (\S+) (\S+) (max|min) (\S+)$} $line -> port direction clock period delay slack] } {
    dict set probes $port [list $direction $clock $period]
  } elseif { [regexp {^load (\S+)$} $line -> load] } {
  } elseif { $line ni {"" end} && ![string match "corner *" $line] } {
    utl::error FLW 966 "handoff: unparsed probe line: $line"
  }
}
close $probe_file
if { [dict size $probes] == 0 || $load eq "" } {
  utl::error FLW 967 "handoff: no probe or no load in $::env(HANDOFF_PROBE_FILE)"
}

# WRAPPER
# One instance of the model, with the probed buses and the clocks on ports of the same names.
set widths [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
    dict set widths $bus [expr {max([dict exists $widths $bus] ? [dict get $widths $bus] : 0, $bit + 1)}]
    dict set directions $bus [get_property $pin direction]
  } else {
    dict set directions $name [get_property $pin direction]
  }
}
set ports {}
dict for {port value} $probes {
  lassign $value direction clock
  foreach name [list [regsub {\[\d+\]$} $port {}] $clock] {
    if { ![dict exists $directions $name] } {
      utl::error FLW 968 "handoff: the model has no port $name"
    }
    if { $name ni $ports } {
      lappend ports $name
    }
  }
}
set verilog [open $work/probe_wrapper.v w]
puts $verilog "module lanai_dbf_probe ([join $ports {, }]);"
foreach name $ports {
  set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
  puts $verilog "  [dict get $directions $name] $range$name;"
}
puts $verilog "  lanai_dbf u_block ([join [lmap name $ports {format ".%s(%s)" $name $name}] {, }]);"
puts $verilog "endmodule"
close $verilog
read_verilog $work/probe_wrapper.v
link_design lanai_dbf_probe

# CLOCKS AND DERATES AS AT THE TOP
# The model holds the tree as its clock pin's insertion delay, which only a propagated clock
# adds. Its delay arcs are nominal and its checks derated, so the top applies the block's own
# cell and net derates, read here from the block's SDC.
foreach clock [lsort -unique [lmap {port value} $probes {lindex $value 1}]] {
  set period [lindex [lsearch -inline -index 1 [dict values $probes] $clock] 2]
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set derates 0
set sdc [open $::env(HANDOFF_DERATE_SDC)]
foreach line [split [read $sdc] \n] {
  if { [regexp {^set_timing_derate -(early|late) ([0-9.]+) -(cell|net)_delay$} $line -> side value kind] } {
    set_timing_derate -$side $value -${kind}_delay
    incr derates
  }
}
close $sdc
if { $derates != 4 } {
  utl::error FLW 970 "handoff: $derates of the 4 design-wide derates found in $::env(HANDOFF_DERATE_SDC)"
}

# PROBE PATHS THROUGH THE MODEL
set result [open $work/model_probes.txt w]
dict for {port value} $probes {
  lassign $value direction clock
  if { $direction eq "input" } {
    set_input_delay 0 -clock $clock [get_ports $port]
    set through -from
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load $load [get_ports $port]
    set through -to
  }
  foreach delay {max min} {
    set ends [find_timing_paths $through [get_ports $port] -path_delay $delay -group_path_count 1]
    if { [llength $ends] != 1 } {
      utl::error FLW 969 "handoff: the model gives no single $delay path $through $port"
    }
    puts $result [format "probe %s %s %s %.1f %s %.3f" $port $direction $clock \
      [get_property [get_clocks $clock] period] $delay [get_property $ends slack]]
  }
}
puts $result "load $load"
puts $result "end"
close $result
