# Partition timing view

source flow/part/setup.tcl

# Leave the port drivers out, so that the clock port's driver does not enter
# every arc of the view.
set ::timing_views 1
load_stage 3_2_legal
estimate_parasitics -placement

write_timing_model -library_name scupper_part_$part_corner $part_dir/scupper_part_$part_corner.lib
puts "flow: wrote the $part_corner timing view"
