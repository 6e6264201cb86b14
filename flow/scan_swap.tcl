set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] scan_nets.tcl]

# RESET SYNCHRONIZERS STAY PLAIN
# A synchronizer's first stage whose D comes straight from a port is a reset synchronizer;
# it is left off the chains, so it keeps its plain flop.
proc scan_reset_first_stage { inst } {
  if { ![string match $::env(SCAN_SYNC_PATTERN) [$inst getName]] } {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# SWAP
# SDFH has SE and SI on top of the pins of DFFHQN, which odb's swapMaster refuses, so each
# flop is made anew under its own name. SE and SI are joined when the chains are stitched.
set swapped [dict create]
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $name -> edge size vt] } {
    continue
  }
  if { [scan_reset_first_stage $inst] } {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if { $scan_master eq "NULL" } {
    utl::error FLW 910 "scan: [$inst getName] ($name) has no scan twin"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  dict incr swapped "$name -> [$scan_master getName]"
}

dict for {pair count} $swapped {
  puts "scan: $count $pair"
}
foreach name $kept {
  puts "scan: kept plain, reset synchronizer $name"
}

# NO FLOP LEFT UNSWAPPED
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![string match SDF* [$master getName]] && [lsearch $kept [$inst getName]] < 0 \
       && ![string match ICG* [$master getName]] && ![$master isBlock] } {
    utl::error FLW 911 "scan: [$inst getName] ([$master getName]) has no scan twin"
  }
}

# CLOCK GATE TEST ENABLES
# Synthesis reads the functional constraints, where scan_en is 0, so the gates that it infers
# come with SE on a tie cell. Every gate's SE goes to scan_en before the chains are stitched, so
# that shift clocks every flop; the stitch step then buffers scan_en for all its loads.
set scan_en_net [[$block findBTerm scan_en] getNet]
if { $scan_en_net eq "NULL" } {
  utl::error FLW 912 "scan: the port scan_en has no net"
}
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set moved 0
set old_nets [dict create]
foreach inst $gates {
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if { $net eq $scan_en_net } {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_en_net
  incr moved
  if { $net ne "NULL" } {
    dict set old_nets $net 1
  }
}

# A tie cell goes with its last load.
foreach net [dict keys $old_nets] {
  scan_remove_dangling $net
}
puts "scan: $moved clock gates' test enables moved to scan_en"

# CONSTRAINTS AGAIN
# The timer drops every constraint that names a destroyed flop, so the synthesis SDC, which
# names cells by path, is read again and binds to the new flops. (The clock-crossing bounds once
# named all 28,000 registers; they now name the clocks.)
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# RESET BYPASS STAYS AS BUILT
# Each reset's scan bypass is one instantiated cell, so that the raw pin reaches no logic with
# scan_mode held at 0. Repairs would otherwise be free to rebuild it with the rest of the cone.
foreach inst [$block getInsts] {
  if { [string match *u_bypass [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

