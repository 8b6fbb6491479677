# Top level clock tree

set top_corners {slow fast}
source flow/top/setup.tcl
source flow/top/stage_reports.tcl
load_stage 3_2_legal
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_clock_min_layer-$top_max_layer

# Buffer every port that switches, so that no port meets logic directly.
# The clock port gets its tree and the scan enable is held by the mode.
buffer_ports -inputs -outputs

# Return the lone buffer on a port's net, or nothing.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    return {}
  }
  return [[lindex $iterms 0] getInst]
}

# Buffer the scan enable by hand, since the port buffering leaves out an
# input under case analysis, and give it the master of the other ports.
set port_master [[[port_buffer [$block findBTerm in_valid]] getMaster] getName]
set scan_port [$block findBTerm scan_en]
set scan_net [$scan_port getNet]
set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_master] scan_en_port_buffer]
set scan_loads [odb::dbNet_create $block scan_en_buffered]
foreach iterm [$scan_net getITerms] {
  $iterm disconnect
  $iterm connect $scan_loads
}
[$scan_buffer findITerm A] connect $scan_net
[$scan_buffer findITerm Y] connect $scan_loads
set pin_box [lindex [[lindex [$scan_port getBPins] 0] getBoxes] 0]
$scan_buffer setLocation [$pin_box xMax] [$pin_box yMin]
$scan_buffer setPlacementStatus PLACED

# Keep every port buffer through the repairs, which otherwise take some
# out or turn them into inverter pairs, and fail on a port left without.
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set buffer [port_buffer $bterm]
  if {$buffer eq ""} {
    lappend unbuffered [$bterm getName]
    continue
  }
  set_dont_touch [get_cells [$buffer getName]]
}
if {[llength $unbuffered] > 0} {
  stage_fail "ports without a buffer: $unbuffered"
}
detailed_placement

# Estimate clock wires with M5's values, where the router takes the trunks.
set_wire_rc -clock -layer $top_clock_wire_layer

# Take the memories off the clock port's net before the tree is built, so
# that the builder does not put them on the partitions' tree.
set clock_net [[$block findBTerm clk] getNet]
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [$master getName] ne $top_part_master} {
    lappend memory_pins $iterm
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}
puts "flow: [llength $memory_pins] memory clock pins taken off $top_top/clk"
if {[llength $memory_pins] != $top_memory_count} {
  stage_fail "expected $top_memory_count memory clock pins on clk"
}

# Build the register tree with the partitions as sinks. Leaf clusters are
# kept small, because the egress entries spread over the east column and
# long leaf wires there slowed the clock edges beyond the slew limit.
clock_tree_synthesis -buf_list $top_clock_buffers -root_buf $top_clock_root_buffer \
  -sink_clustering_buffer $top_clock_leaf_buffers \
  -max_skew $top_clock_max_skew -max_sink_slew $top_clock_max_sink_slew \
  -sink_clustering_size $top_clock_cluster_size -sink_clustering_max_diameter $top_clock_cluster_diameter
report_cts -out_file $top_reports/4_1_cts_tree.rpt
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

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

# candidate nets of the tree, with their arrivals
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

# Return the candidate whose estimated arrival at a pin comes closest to a
# goal, counting its distance from the pin too.
proc closest_candidate {candidates goal pin_x pin_y} {
  set best {}
  set best_cost {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach candidate $candidates {
    lassign $candidate tree_net tree_buffer arrival
    lassign [$tree_buffer getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival + $::top_hang_delay - $goal) + $::top_hang_distance_cost * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

# Return the slow-corner clock arrival at a pin, midway between early and
# late, plus the tree inside a partition where the pin is one's clock.
proc sink_latency {pin} {
  with_output_to_variable arrival_text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk \^\) r (\S+)} $arrival_text -> range]} {
    stage_fail "no clock arrival at $pin"
  }
  set latency [mean_of_range $range]
  if {[string match u_part*/clk $pin]} {
    with_output_to_variable slew_text [list report_slews -scenes slow -digits 3 $pin]
    regexp {\^ (\S+)} $slew_text -> slew
    set latency [expr {$latency + [table_value $::partition_tree [mean_of_range $slew]]}]
  }
  return $latency
}

# Drive a memory's clock pin through a buffer of its own beside it, so that
# the pin does not load the tree and skew it. Return the buffer.
proc sink_buffer {iterm name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::top_hang_buffer] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Hang a sink's buffer on the tree net that lands the sink nearest its
# target. The wire up to the buffer is hard to foresee, so the choice is
# timed and moved to another net until it lands within the tolerance, and
# the closest net tried is kept.
proc aim_sink {buffer iterm target} {
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set goal $target
  set best_net ""
  set best_error ""
  for {set attempt 0} {$attempt < $::top_hang_attempts} {incr attempt} {
    lassign [closest_candidate $::candidates $goal $pin_x $pin_y] tree_net tree_buffer arrival
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tree_net
    estimate_parasitics -placement
    set error [expr {[sink_latency $pin] - $target}]
    puts [format "flow: %s from %s at %.1f ps lands %.1f ps off the target" $pin [$tree_net getName] $arrival $error]
    if {$best_error eq "" || abs($error) < abs($best_error)} {
      set best_net $tree_net
      set best_error $error
    }
    if {abs($error) <= $::top_hang_tolerance} {
      break
    }
    set goal [expr {$goal - $error}]
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best_net
  puts [format "flow: %s kept on %s, %.1f ps off the target" $pin [$best_net getName] $best_error]
}

# Give each memory a buffer just west of its clock pin, since the pins
# face the hub, and hang it on the tree at the set lead before the spine
# registers' mean. The memories are clocked early, which gives their
# inputs the hold time and costs the read paths nothing, because read data
# is registered before any logic.
estimate_parasitics -placement
set latencies [dict values [dict get [register_latencies clk] slow]]
set register_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "flow: spine registers at %.1f ps at the slow corner" $register_mean]
set index 0
foreach iterm $memory_pins {
  set pin_box [$iterm getBBox]
  set macro_box [[$iterm getInst] getBBox]
  set width [[[ord::get_db] findMaster $top_hang_buffer] getWidth]
  set x [expr {[$macro_box xMin] - round(($top_macro_halo_x + 1.0) * $dbu) - $width}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  aim_sink [sink_buffer $iterm memory_$index $x $y] $iterm [expr {$register_mean - $top_memory_clock_lead}]
  incr index
}

# Insert a delay buffer between a partition's clock pin and its tree net,
# just outside the partition's spine-facing edge. Return the buffer.
proc insert_delay {iterm serial} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set master [[ord::get_db] findMaster $::top_partition_delay_buffer]
  set x [expr {([$box xMin] + [$box xMax]) / 2 + $serial * [$master getWidth]}]
  set halo_y [expr {round($::top_macro_halo_y * [$block getDbUnitsPerMicron])}]
  if {[$inst getOrient] eq "MX"} {
    set y [expr {[[$inst getBBox] yMax] + $halo_y}]
  } else {
    set y [expr {[[$inst getBBox] yMin] - $halo_y - [$master getHeight]}]
  }
  set tree_net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master [$inst getName]_clock_delay_$serial]
  set net [odb::dbNet_create $block [$inst getName]_clock_$serial]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Take a delay buffer out again and join its two nets.
proc remove_delay {buffer iterm} {
  set tree_net [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $tree_net
}

# The builder clocks each partition pin early by the tree inside it, but
# takes that delay at one slew and leaves the partitions' registers before
# the spine's. Delay each partition by buffers in series at its pin until
# its registers land nearest the spine registers' mean. Buffers at the pin
# leave the trunk's load, and so the spine's arrivals, as they were.
estimate_parasitics -placement
set latencies [dict values [dict get [register_latencies clk] slow]]
set register_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "flow: spine registers at %.1f ps at the slow corner" $register_mean]
set partition_tree [partition_tree_table [dict get $top_part_libs slow]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $top_part_master} {
    continue
  }
  set iterm [$inst findITerm clk]
  set pin [$inst getName]/clk
  set error [expr {[sink_latency $pin] - $register_mean}]
  set count 0
  while {$error < -$top_hang_tolerance && $count < $top_partition_delay_limit} {
    set buffer [insert_delay $iterm $count]
    estimate_parasitics -placement
    set next [expr {[sink_latency $pin] - $register_mean}]
    if {abs($next) >= abs($error)} {
      remove_delay $buffer $iterm
      estimate_parasitics -placement
      break
    }
    set error $next
    incr count
  }
  puts [format "flow: %s delayed by %d buffers, %.1f ps off the spine registers" $pin $count $error]
}
global_connect
detailed_placement

source flow/top/scan_restitch.tcl

# Read the constraints again with the tree built, so that the port delays
# count from the register nearest the mean clock arrival.
estimate_parasitics -placement
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_0_tree

save_stage 4_0_tree
