# Functional patch from the new netlist

source flow/kit.tcl
source flow/eco/cones.tcl
set eco_top scupper

# read the new netlist
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [kit_macro_lefs $eco_top] [list $::env(TOP_PART_LEF)]] {
  read_lef $lef
}
foreach lib [concat $kit_slow_libs [kit_macro_libs $eco_top] [list $::env(TOP_PART_LIB)]] {
  read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design $eco_top
set block [ord::get_db_block]
puts "eco: read $::env(ECO_NETLIST), [llength [$block getInsts]] cells"

# Read the base's cone ends, and for each value the base net whose driver
# lies nearest each end. Values of all zeros or all ones tell nothing about
# a net, so those nets are never taken over.
array set base_ends {}
array set base_places {}
array set base_nets {}
set handle [open $::env(ECO_VALUES)]
while {[gets $handle line] >= 0} {
  lassign $line kind name value x y
  if {$kind eq "end"} {
    set base_ends($name) $value
    set base_places($name) [list $x $y]
  } elseif {$kind eq "net" && $value ne "0" && $value ne [format %llx $eco_all_ones]} {
    lappend base_nets($value) [list $name $x $y]
  }
}
close $handle
puts "eco: read [array size base_ends] cone ends and [array size base_nets] net values of the base"

# Return the number of patterns in which a value is 1.
proc pattern_count {value} {
  set bits [string map {0 0 1 1 2 1 3 2 4 1 5 2 6 2 7 3 8 1 9 2 a 2 b 3 c 2 d 3 e 3 f 4} $value]
  return [tcl::mathop::+ {*}[split $bits ""]]
}

# Return the base net of a value whose driver is nearest a place, or "".
# A value that differs from a constant in few patterns could belong to
# another rare function as well, so its net is copied, not taken over.
set eco_least_patterns 16
proc base_net {value place} {
  if {![info exists ::base_nets($value)]} {
    return ""
  }
  set ones [pattern_count $value]
  if {min($ones, $::eco_pattern_bits - $ones) < $::eco_least_patterns} {
    return ""
  }
  lassign $place x y
  set best ""
  set best_distance 0
  foreach candidate $::base_nets($value) {
    lassign $candidate name net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# compare the cone ends
set changed {}
set seen {}
foreach {end net} [cone_ends $block] {
  lappend seen $end
  set value [format %llx [net_value $net]]
  if {![info exists base_ends($end)]} {
    error "eco: $end is new, and the stage changes the logic of existing registers alone"
  }
  if {$value ne $base_ends($end)} {
    lappend changed $end $net
  }
}
foreach end [array names base_ends] {
  if {$end ni $seen} {
    error "eco: $end of the base has no counterpart in the new netlist"
  }
}
puts "eco: [expr {[llength $changed] / 2}] of [llength $seen] cone ends differ"
if {[llength $changed] == 0} {
  error "eco: the new netlist computes what the base computes, so there is nothing to change"
}

# Return the patch's name for a new net: a base net of the same value near
# the end, or a net driven by a copy of the new netlist's driver, whose
# inputs are found in turn.
proc patch_net {net place} {
  global patch_nets patch_cells reused
  set name [$net getName]
  if {[info exists patch_nets($name)]} {
    return $patch_nets($name)
  }
  set value [format %llx [net_value $net]]
  set base [base_net $value $place]
  if {$base ne ""} {
    set patch_nets($name) [list base $base]
    incr reused
    return $patch_nets($name)
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [cone_stop [$driver getMaster]]} {
    error "eco: net $name has no counterpart in the base and no gate to copy"
  }
  set cell eco_cell_[llength $patch_cells]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set patch_nets([[$iterm getNet] getName]) [list new eco_net_[array size patch_nets]]
    }
  }
  set pins {}
  lappend patch_cells {}
  set index [expr {[llength $patch_cells] - 1}]
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend pins [[$iterm getMTerm] getName] $patch_nets([$pin_net getName])
    } else {
      lappend pins [[$iterm getMTerm] getName] [patch_net $pin_net $place]
    }
  }
  lset patch_cells $index [list $cell [[$driver getMaster] getName] [$driver getName] $pins]
  return $patch_nets($name)
}

# copy the changed cones
array set patch_nets {}
set patch_cells {}
set reused 0
set patch_ends {}
foreach {end net} $changed {
  lappend patch_ends [list $end [patch_net $net $base_places($end)]]
}

# write the patch
set handle [open $::env(ECO_PATCH) w]
puts $handle "# Functional patch of [file tail $::env(ECO_NETLIST)], written by flow/eco/patch.tcl"
foreach end $patch_ends {
  puts $handle [list end {*}$end]
}
foreach cell $patch_cells {
  puts $handle [list cell {*}$cell]
}
close $handle
foreach end $patch_ends {
  puts "eco: changed [lindex $end 0] takes [lindex $end 1]"
}
puts "eco: patch of [llength $patch_cells] cells, [llength $patch_ends] cone ends and $reused base nets taken over"
