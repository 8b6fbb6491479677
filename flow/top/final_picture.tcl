# Top level final pictures

source flow/kit.tcl
set top_dir $::env(TOP_DIR)

# views and the routed layout
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach lef [kit_macro_lefs scupper] {
  read_lef $lef
}
read_lef $::env(TOP_PART_LEF)
read_def $top_dir/6_final.def

# Leave the supply mesh out so that the cells and signal wires stay
# visible. The wide picture shows single cells, the small one the floorplan.
save_image -width 5000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $top_dir/6_final.png
puts "flow: wrote $top_dir/6_final.png"
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $top_dir/6_final_small.png
puts "flow: wrote $top_dir/6_final_small.png"
