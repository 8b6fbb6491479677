# Cone values of the routed base

source flow/kit.tcl
source flow/eco/cones.tcl
set eco_top scupper

# read the base database
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [kit_macro_lefs $eco_top] [list $::env(TOP_PART_LEF)]] {
  read_lef $lef
}
foreach lib [concat $kit_slow_libs [kit_macro_libs $eco_top] [list $::env(TOP_PART_LIB)]] {
  read_liberty $lib
}
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
puts "eco: read $::env(ECO_BASE_DB), [llength [$block getInsts]] cells"

# Return the place of a net's driver in microns, or of its port.
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  return {0 0}
}

# write the value and place of every cone end and every net
set handle [open $::env(ECO_VALUES) w]
set ends 0
foreach {end net} [cone_ends $block] {
  set inst [$block findInst [file dirname $end]]
  set place {0 0}
  if {$inst ne "NULL"} {
    lassign [$inst getLocation] x y
    set place [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts $handle [list end $end [format %llx [net_value $net]] {*}$place]
  incr ends
}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  puts $handle [list net [$net getName] [format %llx [net_value $net]] {*}[driver_place $net]]
  incr nets
}
close $handle
puts "eco: wrote the values of $ends cone ends and $nets nets to $::env(ECO_VALUES)"
