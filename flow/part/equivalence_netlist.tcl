# Partition netlist for the equivalence check

source flow/kit.tcl
source flow/part/settings.tcl
set part_dir $::env(PART_DIR)

# The final layout, since the clock tree stage rewires the scan chains and
# every repair after placement changes the logic.
read_db $part_dir/6_final.odb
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
file mkdir $part_dir/equivalence/in
write_verilog -remove_cells [concat $part_fill_cells [list $kit_tap_cell]] $part_dir/equivalence/in/net.v
