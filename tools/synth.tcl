# Synthesis with gatesyn

# arguments
lassign $argv top out_dir sdc_file
set rtl_files [lrange $argv 3 end]
source flow/kit.tcl
file mkdir $out_dir
puts "synth: $top from [llength $rtl_files] files into $out_dir"

# threads
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# slow corner, macros last since the first library sets the units
read_liberty {*}$kit_slow_libs
read_liberty {*}[kit_macro_libs $top]
set_dont_use $kit_dont_use

# wire estimate from the technology and cell views
read_lef $kit_tech_lef
read_lef {*}$kit_cell_lefs
read_lef {*}[kit_macro_lefs $top]

# Keep every register of the RTL under its own name and polarity, so that
# the sign-off check of the RTL and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# sources, with hardened partitions kept as boxes
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
  }
}
# Defines of the variant, such as the package's lane count, as NAME=VALUE words.
set define_args {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend define_args -define $define
  }
}
read_rtl -top $top {*}$define_args {*}$rtl_files
link_design $top

# constraints
read_sdc -read_dir /opt/signoff $sdc_file

# build
synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt

# netlist
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
puts "synth: wrote $out_dir/$top.v"
