# Top level final database

source flow/top/setup.tcl
load_stage 5_2_route
save_stage 6_final

# netlist without fill, for flat timing across both levels
write_verilog -remove_cells [concat $top_fill_cells [list $kit_tap_cell]] $top_dir/6_final.v

# Extract after saving, because extraction drops the router's patches.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $top_dir/6_final.spef
puts "flow: wrote the final netlist and parasitics"
