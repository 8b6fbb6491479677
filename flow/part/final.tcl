# Partition final database

source flow/part/setup.tcl
load_stage 5_2_route
save_stage 6_final

# netlist without fill, for flat timing at the top level
write_verilog -remove_cells [concat $part_fill_cells [list $kit_tap_cell]] $part_dir/6_final.v

# Extract after saving, because extraction drops the router's patches.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $part_dir/6_final.spef
puts "flow: wrote the final netlist and parasitics"
