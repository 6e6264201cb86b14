set platform $::env(LAYOUT_PLATFORM)
set base_def $::env(ECO_BASE_DEF)
set edits_file $::env(ECO_EDITS)
set patched_def $::env(ECO_PATCHED_DEF)
set patched_verilog $::env(ECO_PATCHED_VERILOG)
set nets_file $::env(ECO_NETS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $base_def
set block [ord::get_db_block]

proc eco_fail { line_number message } {
  puts "FAIL  eco edit line $line_number: $message"
  exit 1
}

proc eco_iterm { line_number inst_name pin_name } {
  set inst [$::block findInst $inst_name]
  if { $inst eq "NULL" } {
    eco_fail $line_number "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" } {
    eco_fail $line_number "instance $inst_name has no pin $pin_name"
  }
  return $iterm
}

proc eco_touch { line_number net } {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    eco_fail $line_number "[$net getName] is a supply or special net"
  }
  dict set ::touched [$net getName] $net
}

# EDITS
# Names are taken exactly as the DEF writes them, escapes included, so each line is split on
# white space and never read as a Tcl list.
set touched [dict create]
set stream [open $edits_file r]
set line_number 0
while { [gets $stream line] >= 0 } {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if { [llength $words] == 0 } {
    continue
  }
  switch -- [lindex $words 0] {
    create_net {
      if { [llength $words] != 2 } {
        eco_fail $line_number "create_net takes one name"
      }
      set name [lindex $words 1]
      if { [$block findNet $name] ne "NULL" } {
        eco_fail $line_number "net $name exists"
      }
      eco_touch $line_number [odb::dbNet_create $block $name]
    }
    disconnect {
      if { [llength $words] != 3 } {
        eco_fail $line_number "disconnect takes an instance and a pin"
      }
      set iterm [eco_iterm $line_number [lindex $words 1] [lindex $words 2]]
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        eco_fail $line_number "pin [lindex $words 1] [lindex $words 2] is not connected"
      }
      eco_touch $line_number $net
      $iterm disconnect
    }
    connect {
      if { [llength $words] != 4 } {
        eco_fail $line_number "connect takes an instance, a pin and a net"
      }
      set iterm [eco_iterm $line_number [lindex $words 1] [lindex $words 2]]
      if { [$iterm getNet] ne "NULL" } {
        set old_net [[$iterm getNet] getName]
        eco_fail $line_number "pin [lindex $words 1] [lindex $words 2] is on $old_net, disconnect it first"
      }
      set net [$block findNet [lindex $words 3]]
      if { $net eq "NULL" } {
        eco_fail $line_number "no net [lindex $words 3]"
      }
      eco_touch $line_number $net
      $iterm connect $net
    }
    reroute {
      if { [llength $words] != 2 } {
        eco_fail $line_number "reroute takes one net"
      }
      set net [$block findNet [lindex $words 1]]
      if { $net eq "NULL" } {
        eco_fail $line_number "no net [lindex $words 1]"
      }
      eco_touch $line_number $net
    }
    default {
      eco_fail $line_number "unknown edit [lindex $words 0]"
    }
  }
}
close $stream
if { [dict size $touched] == 0 } {
  puts "FAIL  eco edit: $edits_file holds no edit"
  exit 1
}

# UNROUTE THE EDITED NETS
# Every edited net loses all of its wires here and is routed again whole, also where it only
# lost a pin.
set names [lsort [dict keys $touched]]
set stream [open $nets_file w]
foreach name $names {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts $stream $name
}
close $stream

write_def $patched_def

# Fill, decap and tap cells carry no logic and stay out of the netlist, as in the flow's own
# final netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $patched_verilog
puts "eco_edit: [llength $names] nets edited: $names"
