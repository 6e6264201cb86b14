set platform $::env(LAYOUT_PLATFORM)
set scope $::env(STANDIN_SCOPE)
set clock_port $::env(STANDIN_CLOCK)
set inverter_master $::env(STANDIN_INVERTER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc standin_fail { message } {
  puts "FAIL  stand-in edit: $message"
  exit 1
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  standin_fail "[$inst getName] has no output pin"
}

proc input_iterm { inst } {
  set inputs [lmap iterm [$inst getITerms] {
    if { [$iterm getIoType] ne "INPUT" } continue
    set iterm
  }]
  if { [llength $inputs] != 1 } {
    standin_fail "[$inst getName] has [llength $inputs] inputs"
  }
  return [lindex $inputs 0]
}

proc centre { box } {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# REGISTERS ON THE CLOCK
# The tree is walked from the port through every cell without a D pin (buffers, inverters and
# clock gates). A cell with a D pin is a register, and macros end the walk.
set port [$block findBTerm $clock_port]
if { $port eq "NULL" || [$port getNet] eq "NULL" } {
  standin_fail "no clock port $clock_port"
}
set registers [dict create]
set walked [dict create]
set queue [list [$port getNet]]
while { [llength $queue] > 0 } {
  set queue [lassign $queue net]
  if { [dict exists $walked [$net getName]] } {
    continue
  }
  dict set walked [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock] } {
      continue
    }
    if { [$inst findITerm D] ne "NULL" } {
      dict set registers [$inst getName] 1
      continue
    }
    set next [[output_iterm $inst] getNet]
    if { $next ne "NULL" } {
      lappend queue $next
    }
  }
}
puts "stand-in: [dict size $registers] registers on $clock_port"

# NET
# The first register of the scope, in name order, whose D net has one driver in the scope, no
# port, and only D pins of the scope's registers on the same clock as loads.
set chosen ""
foreach name [lsort [dict keys $registers]] {
  if { ![string match "$scope.*" $name] } {
    continue
  }
  set net [[[$block findInst $name] findITerm D] getNet]
  if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  if { [llength $drivers] != 1 || ![string match "$scope.*" [[[lindex $drivers 0] getInst] getName]] } {
    continue
  }
  set fit 1
  foreach iterm $loads {
    set load [[$iterm getInst] getName]
    if { [[$iterm getMTerm] getName] ne "D" || ![dict exists $registers $load] \
      || ![string match "$scope.*" $load] } {
      set fit 0
    }
  }
  if { $fit } {
    set chosen [list $name $net [lindex $drivers 0] $loads]
    break
  }
}
if { $chosen eq "" } {
  standin_fail "no D net of a $scope register on $clock_port fits"
}
lassign $chosen register net driver loads
set net_name [$net getName]
set xs {}
set ys {}
foreach iterm [concat [list $driver] $loads] {
  lassign [centre [$iterm getBBox]] x y
  lappend xs $x
  lappend ys $y
}
set net_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
set net_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]

# SPARE GROUP
# Groups come from the flow's spare report. A group serves if two of its inverters are free, with
# the input on the group's tie net and the output open; the nearest one to the centre of the
# net's pins wins, by Manhattan distance to the middle of its two inverters.
set groups {}
set stream [open $::env(STANDIN_SPARES) r]
while { [gets $stream line] >= 0 } {
  if { [regexp {^group (\S+) kind \S+ at \S+ \S+ net (\S+)$} $line -> group tie_net] } {
    lappend groups [list $group $tie_net {}]
  } elseif { [regexp {^  (\S+) (\S+)$} $line -> cell master] && [llength $groups] > 0 } {
    if { $master eq $inverter_master } {
      lset groups end 2 [concat [lindex $groups end 2] [list $cell]]
    }
  } elseif { [string trim $line] ne "" } {
    standin_fail "unread line in $::env(STANDIN_SPARES): $line"
  }
}
close $stream
if { [llength $groups] == 0 } {
  standin_fail "$::env(STANDIN_SPARES) lists no spare group"
}

set best ""
foreach group $groups {
  lassign $group group_name tie_net cells
  set free {}
  foreach cell $cells {
    set inst [$block findInst $cell]
    if { $inst eq "NULL" } {
      standin_fail "spare $cell of group $group_name is not in the layout"
    }
    set input_net [[input_iterm $inst] getNet]
    if { $input_net ne "NULL" && [$input_net getName] eq $tie_net \
      && [[output_iterm $inst] getNet] eq "NULL" } {
      lappend free $inst
    }
  }
  if { [llength $free] < 2 } {
    continue
  }
  set pair [lrange $free 0 1]
  lassign [centre [[lindex $pair 0] getBBox]] x0 y0
  lassign [centre [[lindex $pair 1] getBBox]] x1 y1
  set distance [expr {(abs(($x0 + $x1) / 2.0 - $net_x) + abs(($y0 + $y1) / 2.0 - $net_y)) / $dbu}]
  if { $best eq "" || $distance < [lindex $best 0] } {
    set best [list $distance $group_name $tie_net $pair]
  }
}
if { $best eq "" } {
  standin_fail "no spare group has two free $inverter_master"
}
lassign $best distance group_name tie_net pair
lassign $pair first second

# EDITS
# The driver moves to a new net into the first inverter, the second inverter drives the net's
# loads, and a second new net joins the two.
set source_net standin_source
set inverted_net standin_inverted
foreach name [list $source_net $inverted_net] {
  if { [$block findNet $name] ne "NULL" } {
    standin_fail "net $name exists in the base"
  }
}
set driver_inst [[$driver getInst] getName]
set driver_pin [[$driver getMTerm] getName]
set first_in [[[input_iterm $first] getMTerm] getName]
set first_out [[[output_iterm $first] getMTerm] getName]
set second_in [[[input_iterm $second] getMTerm] getName]
set second_out [[[output_iterm $second] getMTerm] getName]
set edits [list \
  "create_net $source_net" \
  "create_net $inverted_net" \
  "disconnect $driver_inst $driver_pin" \
  "connect $driver_inst $driver_pin $source_net" \
  "disconnect [$first getName] $first_in" \
  "connect [$first getName] $first_in $source_net" \
  "connect [$first getName] $first_out $inverted_net" \
  "disconnect [$second getName] $second_in" \
  "connect [$second getName] $second_in $inverted_net" \
  "connect [$second getName] $second_out $net_name"]
set stream [open $::env(STANDIN_EDITS) w]
puts $stream [join $edits \n]
close $stream

set stream [open $::env(STANDIN_ENDPOINTS) w]
foreach iterm $loads {
  puts $stream "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
close $stream

set stream [open $::env(STANDIN_REPORT) w]
puts $stream "register $register"
puts $stream "net $net_name, loads [llength $loads], driven by $driver_inst/$driver_pin\
  ([[[$driver getInst] getMaster] getName])"
puts $stream [format "group %s, %.1f um from the net, inverters %s %s, tie net %s" $group_name \
  $distance [$first getName] [$second getName] $tie_net]
puts $stream "nets $net_name $source_net $inverted_net $tie_net"
close $stream
puts "stand-in: $net_name of $register through $group_name ([format %.1f $distance] um)"
