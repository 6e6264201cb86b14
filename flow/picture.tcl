set platform $::env(LAYOUT_PLATFORM)
set results $::env(LAYOUT_RESULTS)
set reports $::env(LAYOUT_REPORTS)
set stage [expr {[file exists $results/3_place.def] ? "3_place" : "3_3_place_gp"}]
if { [info exists ::env(PICTURE_ROUTED)] } {
  set stage 6_final
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $results/$stage.def

# LAYOUT
# Display controls need the GUI; in batch they go to save_image one by one. The routed design is
# drawn with its clock nets and without the other signal wires, which would cover the cells.
if { $stage eq "6_final" } {
  save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Layers/M9 false} \
    -display_option {Layers/M8 false} $reports/layout.png
  exit
}
save_image -resolution 0.4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M9 false} -display_option {Layers/M8 false} $reports/placement.png
save_image -resolution 0.4 $reports/placement_grid.png
