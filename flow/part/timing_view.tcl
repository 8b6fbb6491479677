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

# Write the reference register's early and late clock arrival from the clk
# port. The top's repair counts every port budget from them, as the sign-off
# timer reads the constraints: a maximum from the late arrival and a minimum
# from the early one.
set at [lsearch -exact $::outside -reference_pin]
if {$at < 0} {
  stage_fail "the constraints name no reference register ($::outside)"
}
set reference [lindex $::outside $at+1]
set early [get_property $reference arrival_min_rise]
set late [get_property $reference arrival_max_rise]
foreach value [list $early $late] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    stage_fail "no clock arrival at [get_full_name $reference]"
  }
}
set reference_file [open $part_dir/scupper_part_$part_corner.reference w]
puts $reference_file [format "reference %s early %.3f late %.3f" [get_full_name $reference] $early $late]
close $reference_file
puts [format "flow: reference register %s, early %.3f ps, late %.3f ps" [get_full_name $reference] $early $late]
