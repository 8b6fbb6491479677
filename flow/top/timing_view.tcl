# Top level timing view

source flow/kit.tcl
source flow/top/settings.tcl
set top_dir $::env(TOP_DIR)
set view_dir $::env(TOP_VIEW_DIR)
set top_corner $::env(TOP_CORNER)
file mkdir $view_dir

# threads
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# Read the cells, memories and partition at this corner alone. With several
# corners loaded, a fast view takes the slow corner's clock to output.
if {![info exists kit_${top_corner}_libs]} {
  puts "flow: FAIL no kit libraries for the $top_corner corner"
  exit 1
}
set part_view $::env(TOP_PART_VIEW)
if {![file exists $part_view]} {
  puts "flow: FAIL missing partition view $part_view"
  exit 1
}
foreach lib [concat [set kit_${top_corner}_libs] [kit_macro_libs scupper] [list $part_view]] {
  read_liberty $lib
}
read_db $top_dir/6_final.odb
read_spef $top_dir/6_final.spef

# Read the constraints on the extracted wires, with the port delays counted
# from the register nearest the mean clock arrival and no port drivers.
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name scupper_$top_corner $view_dir/scupper_$top_corner.lib
puts "flow: wrote the $top_corner timing view"
