# Top level layout picture

source flow/kit.tcl
set top_dir $::env(TOP_DIR)

# views and the placed layout
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach lef [kit_macro_lefs scupper] {
  read_lef $lef
}
read_lef $::env(TOP_PART_LEF)
read_def $top_dir/3_2_legal.def

# Leave the supply mesh out so that the placed cells stay visible. Cells are
# drawn only where they span a few pixels, hence the wide picture.
save_image -width 5000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $top_dir/3_2_legal.png
puts "flow: wrote $top_dir/3_2_legal.png"
