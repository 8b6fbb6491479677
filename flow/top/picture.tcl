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

# Show cells, macros and pins, and leave the supply mesh out so that the
# placement stays visible.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pins/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/M4" visible true
save_image -width 2000 $top_dir/3_2_legal.png
puts "flow: wrote $top_dir/3_2_legal.png"
