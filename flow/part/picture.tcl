# Partition layout picture

source flow/kit.tcl
set part_dir $::env(PART_DIR)

# views and the routed layout
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach lef [kit_macro_lefs scupper_part] {
  read_lef $lef
}
read_def $part_dir/6_final.def

# Leave the supply grid out so that the cells and signal wires stay visible.
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $part_dir/6_final.png
puts "flow: wrote $part_dir/6_final.png"
