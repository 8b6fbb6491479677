# Partition timing view

source flow/part/setup.tcl
read_db $part_dir/6_final.odb
read_spef $part_dir/6_final.spef

# Read the constraints on the extracted wires, so that the port delays count
# from the register nearest the mean clock arrival. The port drivers are left
# out, so that the clock port's driver does not enter every arc of the view.
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $::env(PART_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name scupper_part_$part_corner $part_dir/scupper_part_$part_corner.lib
puts "flow: wrote the $part_corner timing view"
