# Placed top netlist and parasitics

source flow/kit.tcl
set top_dir $::env(TOP_DIR)
set out_dir $::env(CHECKS_DIR)
file mkdir $out_dir

# read the views and the placed layout
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [kit_macro_lefs scupper] [list $::env(PART_DIR)/scupper_part.lef]] {
  read_lef $lef
}
foreach lib [concat $kit_slow_libs [kit_macro_libs scupper]] {
  read_liberty $lib
}
read_liberty $::env(PART_DIR)/scupper_part_slow.lib

# Take the furthest stage that is not older than the legalized placement,
# so that the clock tree is in when it has been built.
set placed $top_dir/3_2_legal.def
if {![file readable $placed]} {
  puts "checks: FAIL cannot read $placed"
  exit 1
}
set stage_def $placed
foreach stage {5_1_grt 4_1_cts} {
  set candidate $top_dir/$stage.def
  if {[file readable $candidate] && [file mtime $candidate] >= [file mtime $placed]} {
    set stage_def $candidate
    break
  }
}
puts "checks: reading $stage_def"
read_def $stage_def
set stage_file [open $out_dir/top_placed.stage w]
puts $stage_file [file rootname [file tail $stage_def]]
close $stage_file

# Estimate the top's wires from placement, since the top is not routed yet.
source $kit_dir/setRC.tcl
write_verilog -remove_cells [list $kit_tap_cell] $out_dir/top_placed.v
estimate_parasitics -placement -spef_file $out_dir/top_placed.spef
if {![file exists $out_dir/top_placed.v] || ![file exists $out_dir/top_placed.spef]} {
  puts "checks: FAIL placed netlist or parasitics not written"
  exit 1
}
puts "checks: PASS wrote the placed top netlist and estimated parasitics"
