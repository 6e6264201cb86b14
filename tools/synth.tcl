# Usage: gatesyn tools/synth.tcl OUT_DIR STAGES_DIR SDC RTL_FILES..
lassign $argv out_dir stages_dir sdc_file
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 8

# LIBRARIES
# LIBERTY_FILES comes from tools/synth.mk in reading order. SLVT is offered for late paths, and
# its leakage price keeps it off the rest.
foreach file $::env(LIBERTY_FILES) {
    read_liberty $file
}

read_lef $platform/lef/asap7_tech_1x_201209.lef \
         $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
         $platform/lef/fakeram7_256x256.lef \
         $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# CELLS
# The platform's own bars, plus DFFHQx4, which has no scan twin for the swap in layout. Scan
# flops are swapped in by the layout flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_*}
set_layout_estimate -figures {leak_price 0.3}

# REGISTERS
# Every register of the RTL stays under its own name and polarity, so that the sign-off's rtl
# check and eqcheck can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Every enable shared by at least 4 register bits gets an ICGx2, the cell of the RTL's own gates,
# one for each 32 bits at most. Fewer bits keep their multiplexers. Thirty-two bits is about one
# leaf of the clock tree, so a gate takes the place of a tree buffer above its leaf and the leaf
# is gated with it. An enable that synthesis finds late keeps its multiplexer too.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 4 -max_bits 32

# DESIGN
read_rtl -top lanai_dbf {*}$rtl_files
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, not from the clock port, so
# the clocks are taken as arriving at once. gatesyn would otherwise add its estimate of the tree
# to every input budget and take it off every output budget.
set_clock_latency 0 [all_clocks]

# Late derate 5% over the layout's. Placed adders ran 25 to 30% slower than the estimate, and
# without this margin synthesis gives the estimate's spare time back as smaller logic.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# An instantiated clock gate whose enable is constant would be dropped without this.
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# BUILD
synthesize -effort high -stages $stages_dir

# REPORTS
write_netlist -flat -paths $out_dir/lanai_dbf.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 4 -format full > $out_dir/paths.txt
foreach clock {core_clk fab_clk} {
    report_checks -to [all_registers -clock $clock -data_pins] -path_count 1 > $out_dir/paths_$clock.txt
}

# CELLS BY UNIT AND THRESHOLD
# A unit is the top-level instance that holds the cell; the top's own cells count as lanai_dbf.
set counts [dict create]
set slvt_counts [dict create]
set total 0
set slvt_total 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] < 0 ? "lanai_dbf" : [lindex [split $name /] 0]}]
    set slvt [string match *_SL [get_property $cell ref_name]]
    dict incr counts $unit
    dict incr slvt_counts $unit $slvt
    incr total
    incr slvt_total $slvt
}
set report [open $out_dir/units.txt w]
puts $report [format "%-32s %8s %8s" unit cells slvt]
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-32s %8d %8d" $unit [dict get $counts $unit] [dict get $slvt_counts $unit]]
}
puts $report [format "%-32s %8d %8d" total $total $slvt_total]
puts $report [format "slvt share %.1f%%" [expr {100.0 * $slvt_total / $total}]]
close $report

# CLOCK GATES BY UNIT
# Inferred gates and the register bits behind them, from the register record. A bit behind an
# inferred gate inside a copy is also behind that copy's own gate.
set gates [dict create]
set gated_bits [dict create]
set record [open $out_dir/registers.tsv]
while {[gets $record line] >= 0} {
    if {[regexp {behind the clock gate (\S+)\.(clockgate\$_[0-9]+)} $line -> unit gate]} {
        dict set gates $unit $gate 1
        dict incr gated_bits $unit
    }
}
close $record
set report [open $out_dir/clock_gates.txt w]
puts $report [format "%-32s %8s %8s" unit gates bits]
set gate_total 0
set bit_total 0
foreach unit [lsort [dict keys $gates]] {
    set count [dict size [dict get $gates $unit]]
    puts $report [format "%-32s %8d %8d" $unit $count [dict get $gated_bits $unit]]
    incr gate_total $count
    incr bit_total [dict get $gated_bits $unit]
}
puts $report [format "%-32s %8d %8d" total $gate_total $bit_total]
close $report

set slvt_limit 0.25
if {$slvt_total > $slvt_limit * $total} {
    error "SLVT cells are [format %.1f%% [expr {100.0 * $slvt_total / $total}]] of all, over [expr {100 * $slvt_limit}]%"
}
