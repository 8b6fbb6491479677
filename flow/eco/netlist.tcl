# Patched netlist of the routed top

source flow/top/setup.tcl

# load the routed base
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
puts "eco: loaded $::env(ECO_BASE_DB)"

# apply the patch
set touched [dict create]
source flow/eco/edit.tcl

# Take the scan outputs off, since the new netlist ties them low.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "eco: removed $removed scan outputs"

# netlist without fill and taps
write_verilog -remove_cells [concat $top_fill_cells [list $kit_tap_cell]] $::env(ECO_PATCHED_NETLIST)
puts "eco: wrote $::env(ECO_PATCHED_NETLIST)"
