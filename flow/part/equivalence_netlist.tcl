# Partition netlist for the equivalence check

source flow/kit.tcl
set part_dir $::env(PART_DIR)
read_db $part_dir/3_2_legal.odb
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

# netlist without taps
file mkdir $part_dir/equivalence/in
write_verilog -remove_cells [list $kit_tap_cell] $part_dir/equivalence/in/net.v
