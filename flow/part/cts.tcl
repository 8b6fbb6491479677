# Partition clock tree and timing repair

set part_corners {slow fast}
source flow/part/setup.tcl
source flow/part/stage_reports.tcl
load_stage 3_2_legal
set block [ord::get_db_block]
set_routing_layers -signal $part_min_layer-$part_max_layer -clock $part_clock_min_layer-$part_max_layer

# Buffer every port that switches, so that no port meets logic directly.
# The clock port gets its tree and the scan enable is held by the mode.
buffer_ports -inputs -outputs
detailed_placement

# Estimate clock wires with M5's values, where the router takes the trunks.
# The kit's clock value has nearly three times M5's resistance.
set_wire_rc -clock -layer $part_clock_wire_layer

# Take the memories off the clock port's net before the tree is built, so
# that the builder does not balance them as sinks of their own.
set clock_net [[$block findBTerm clk] getNet]
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_pins $iterm
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}
puts "flow: [llength $memory_pins] memory clock pins taken off $part_top/clk"
if {[llength $memory_pins] != 3} {
  stage_fail "expected three memory clock pins on clk"
}

# register tree
clock_tree_synthesis -buf_list $part_clock_buffers -root_buf $part_clock_root_buffer \
  -max_skew $part_clock_max_skew
report_cts -out_file $part_reports/4_1_cts_tree.rpt

# Return 1 when a tree buffer reaches the clock port through buffers alone.
# A memory hung on a branch behind a clock gate would lose its clock
# whenever that gate is shut.
proc on_free_clock {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set inst [$driver getInst]
  }
}

# Hang each memory on the tree at the net whose arrival comes closest to the
# set lead before the registers' mean, so that it is clocked early. The early
# clock gives the memory inputs their hold time and costs the read paths
# nothing, because read data is registered before any logic.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set latencies {}
foreach pin [all_registers -clock_pins] {
  set latency [get_property $pin arrival_max_rise]
  if {[string is double -strict $latency] && $latency > -1e6 && $latency < 1e6} {
    lappend latencies $latency
  }
}
set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $part_memory_clock_lead}]
set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![on_free_clock $inst]} {
    continue
  }
  set output [$inst findITerm Y]
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  lappend candidates [list [$output getNet] $inst $arrival]
}
if {[llength $candidates] == 0} {
  stage_fail "no clock tree buffer found"
}
puts [format "flow: memory clock target %.1f ps" $target]

# Return the candidate whose estimated arrival at a memory pin comes closest
# to a goal, counting its distance from the pin too.
proc closest_candidate {candidates goal pin_x pin_y} {
  set best {}
  set best_cost {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach candidate $candidates {
    lassign $candidate tree_net tree_buffer arrival
    lassign [$tree_buffer getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival + $::part_memory_clock_delay - $goal) + $::part_memory_clock_distance_cost * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

# Drive each memory through a buffer of its own beside its clock pin, so that
# the memory's pin does not load the register tree and skew it. The wire up
# to the buffer is hard to foresee, so the choice is timed and moved to an
# earlier net until the memory's arrival lands near the target.
set buffer_master [[ord::get_db] findMaster $part_memory_clock_buffer]
set index 0
foreach iterm $memory_pins {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
  set net [odb::dbNet_create $block memory_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro_box [[$iterm getInst] getBBox]
  set halo [expr {round(($part_macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $halo - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  incr index

  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set goal $target
  set previous {}
  for {set attempt 0} {$attempt < $part_memory_clock_attempts} {incr attempt} {
    lassign [closest_candidate $candidates $goal $pin_x $pin_y] tree_net tree_buffer arrival
    if {$tree_net eq $previous} {
      break
    }
    set previous $tree_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tree_net
    estimate_parasitics -placement
    set error [expr {[get_property $pin arrival_max_rise] - $target}]
    puts [format "flow: memory %s from %s at %.1f ps lands %.1f ps off the target" \
      [[$iterm getInst] getName] [$tree_net getName] $arrival $error]
    if {abs($error) <= $part_memory_clock_tolerance} {
      break
    }
    set goal [expr {$goal - $error}]
  }
}
global_connect
detailed_placement

source flow/part/scan_restitch.tcl

# Read the constraints again with the tree built, so that the port delays
# count from the register nearest the mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_0_tree

# Keep the tree before repair, for the hold trace.
save_stage 4_0_tree

# repair at both corners, the hold repair keeping the setup margin
repair_timing -setup -setup_margin $part_setup_margin
repair_hold_with_delay_cells $part_hold_margin $part_setup_margin

# legalize
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_1_cts

# memory clock arrivals against the registers
file delete $part_reports/4_1_cts_memory_clocks.rpt
foreach iterm $memory_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  report_checks -path_delay min -to $pin -scenes fast -format full_clock_expanded -digits 1 \
    >> $part_reports/4_1_cts_memory_clocks.rpt
}

save_stage 4_1_cts
