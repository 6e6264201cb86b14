# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 straps collect the rails and M8 straps take them up to M9. A stack from every rail straight
# to M9 would block M4 and M6 on every row under each M9 strap and wall in the band for
# horizontal wires. Here stacks through M6 and M7 stand only where M5 meets M8. The cut pitch
# spaces their V6 cuts for the deck's 45 nm rule, which pdngen's default arrays break. The
# deck also caps an M6 shape at 640 nm in y, and a full array under the 0.96 um M8 strap
# makes the M6 pad as tall as the strap, so the arrays keep to six rows.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.168 -pitch 12.0 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 0.96 -spacing 0.96 -pitch 11.34 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 2.0
# The rails of the west arm end at the notch up to 11 um past the last strap of the pitch, so
# one more pair of M5 straps stands just west of the notch.
set notch_x [[odb::dbDoubleProperty_find [ord::get_db_block] notch_x] getValue]
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.168 -pitch 12.0 \
  -offset [expr {$notch_x - 1.6}] -number_of_straps 1
# Channel pairs (channel_straps.tcl, LAYOUT_CHANNEL_PAIRS=1) join the grid after placement, when
# channel_pairs.tcl builds it again; with the floorplan they are none.
source [file join [file dirname [info script]] channel_straps.tcl]
foreach pair [channel_strap_pairs_now] {
  add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.168 -pitch 12.0 \
    -offset [lindex $pair 0] -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9}

# MACRO GRID
# The macros' M4 supply stripes lie 0.384 um apart. A stack from each to M9 would wall off M6,
# the only horizontal layer over a macro, so M5 straps collect the stripes and M8 straps take
# them up to M9.
define_pdn_grid -name macros -macro -cells {fakeram7_256x256 fakeram_256x128} -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.168 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid macros -layer M8 -width 0.96 -spacing 0.96 -pitch 12.0 -offset 2.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
add_pdn_connect -grid macros -layers {M8 M9}
