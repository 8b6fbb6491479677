# Top level netlist for the equivalence check

source flow/kit.tcl
source flow/top/settings.tcl
set top_dir $::env(TOP_DIR)
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach lef [kit_macro_lefs scupper] {
  read_lef $lef
}
read_lef $::env(TOP_PART_LEF)
# The final layout, since the clock tree stage rewires the scan chains and
# every repair after placement changes the logic.
read_db $top_dir/6_final.odb
set block [ord::get_db_block]

# Take the scan outputs off, since the RTL ties them low.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "flow: removed $removed scan outputs"

# netlist without fill and taps
write_verilog -remove_cells [concat $top_fill_cells [list $kit_tap_cell]] $top_dir/equivalence/in/net.v
