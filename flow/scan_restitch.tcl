# Scan chains by clock leaf

# Return the clock leaf net of a scan flop: the net on its clock pin, or for
# a gated flop the net in front of its clock gate.
proc scan_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return $net
}

# Return the nets from a clock net up to the clock port, each with the name
# of the pin that drives it, or nothing for the port's own net.
proc clock_path {net} {
  set path {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend path [list $net ""]
      return $path
    }
    set inst [$driver getInst]
    lappend path [list $net [$inst getName]/[[$driver getMTerm] getName]]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $path
    }
    set net [$input getNet]
  }
}

# Return {early late} of the clock's rising edge at a pin in one scene, in ps.
proc clock_window {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    stage_fail "no clock arrival at $pin in the $scene scene"
  }
  return [list $early $late]
}

# Return the centre of a box in microns.
proc box_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Return the nets that a net reaches through buffers and inverters, itself
# first. Repair puts inverter pairs on long nets.
proc buffered_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[buffered_nets $output]
    }
  }
  return $found
}

# Return the scan flops whose scan input a net feeds.
proc scan_loads {net} {
  set loads {}
  foreach branch [buffered_nets $net] {
    foreach iterm [$branch getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads [$iterm getInst]
      }
    }
  }
  return $loads
}

# Return the net on a chain's first scan input, from the net where the
# chain enters.
proc chain_head {net} {
  foreach branch [buffered_nets $net] {
    foreach iterm [$branch getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $branch
      }
    }
  }
  stage_fail "no scan input behind net [$net getName]"
}

# Return the pin that takes a chain's last flop toward an output port: the
# input of the port's own buffer, or the port. Cells further back are left
# alone, because repair may have made the last flop's output reach the port
# through inverters that also drive functional logic.
proc chain_tail {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    stage_fail "[$bterm getName] is open"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    stage_fail "nothing drives [$bterm getName]"
  }
  set master [[$driver getInst] getMaster]
  if {[string match BUF* [$master getName]] && [llength [$net getITerms]] == 1} {
    return [[$driver getInst] findITerm A]
  }
  return $bterm
}

# Return the flops of a chain in shift order, from the net on its first
# scan input.
proc chain_flops {head} {
  set flops {}
  set seen {}
  set net $head
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      stage_fail "net [$net getName] feeds [llength $loads] scan inputs"
    }
    set inst [lindex $loads 0]
    if {[dict exists $seen [$inst getName]]} {
      stage_fail "[$inst getName] is twice on a chain"
    }
    dict set seen [$inst getName] 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

# Return the nodes of a path as indices, each step to the cheapest node left.
# A step from node i to node j costs element j of row i of costs, and a
# step from the start to node j element j of entry.
proc greedy_order {costs entry} {
  set left {}
  for {set node 0} {$node < [llength $entry]} {incr node} {
    lappend left $node
  }
  set order {}
  set row $entry
  while {[llength $left] > 0} {
    set best [lindex $left 0]
    foreach node $left {
      if {[lindex $row $node] < [lindex $row $best]} {
        set best $node
      }
    }
    lappend order $best
    set left [lsearch -all -inline -exact -not -integer $left $best]
    set row [lindex $costs $best]
  }
  return $order
}

# Improve a path by reversing stretches of it while that lowers its cost,
# and return it. Costs are as for greedy_order, and a step from node i to
# the end costs element i of leave. A reversal also pays for the steps
# inside the stretch, which may cost more one way than the other. With
# fixed set, the first and last nodes stay where they are.
proc improve_order {order costs entry leave {fixed 0}} {
  set count [llength $order]
  for {set pass 0} {$pass < 100} {incr pass} {
    set changed 0
    for {set i $fixed} {$i < $count - 1 - $fixed} {incr i} {
      set first [lindex $order $i]
      if {$i == 0} {
        set into [lindex $entry $first]
      } else {
        set before [lindex $order $i-1]
        set into [lindex $costs $before $first]
      }
      set inner 0.0
      for {set j [expr {$i + 1}]} {$j < $count - $fixed} {incr j} {
        set last [lindex $order $j]
        set previous [lindex $order $j-1]
        set inner [expr {$inner + [lindex $costs $last $previous] - [lindex $costs $previous $last]}]
        if {$j == $count - 1} {
          set out [lindex $leave $last]
          set new_out [lindex $leave $first]
        } else {
          set next [lindex $order $j+1]
          set out [lindex $costs $last $next]
          set new_out [lindex $costs $first $next]
        }
        set new_into [expr {$i == 0 ? [lindex $entry $last] : [lindex $costs $before $last]}]
        if {$new_into + $inner + $new_out < $into + $out - 1e-6} {
          set order [concat [lrange $order 0 $i-1] [lreverse [lrange $order $i $j]] [lrange $order $j+1 end]]
          set changed 1
          break
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  return $order
}

# Return the index of the point nearest to x y, leaving out index skip.
proc nearest_point {points x y {skip -1}} {
  set best -1
  set best_distance 0.0
  set index 0
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$index != $skip && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Remove the buffers and inverters that drive nothing, back from a net that
# lost its loads.
proc remove_unloaded_buffers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver ne "" && [regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
    set input [[$driver findITerm A] getNet]
    puts "flow: removed unloaded [$driver getName]"
    odb::dbInst_destroy $driver
    if {$input ne "NULL"} {
      remove_unloaded_buffers $input
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Return the larger of zero and the worst value of a dict by scene.
proc worst_rise {values} {
  tcl::mathfunc::max 0.0 {*}[dict values $values]
}

# Return the estimated hold skew from one clock window to another in each
# scene: the capture's late edge less the launch's early edge, less the
# spread of the common clock path, which the timer credits back.
proc hold_skew {launch capture common} {
  set skews {}
  foreach scene {fast slow} {
    lassign [dict get $launch $scene] launch_early launch_late
    lassign [dict get $capture $scene] capture_early capture_late
    lassign [dict get $common $scene] common_early common_late
    dict set skews $scene [expr {$capture_late - $launch_early - ($common_late - $common_early)}]
  }
  return $skews
}

# Return the skew of the mean arrivals from one window to another by scene.
proc mean_skew {launch capture} {
  set skews {}
  foreach scene {fast slow} {
    lassign [dict get $launch $scene] launch_early launch_late
    lassign [dict get $capture $scene] capture_early capture_late
    dict set skews $scene [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2.0}]
  }
  return $skews
}

# Return the first net of one clock path that lies on another too.
proc common_net {path other} {
  foreach net $path {
    if {$net in $other} {
      return $net
    }
  }
  stage_fail "clock paths with no common net"
}

# Return {crossings wire} of a chain's flops in order: the steps between
# leaves and the distance between consecutive flops in microns.
proc chain_figures {flops names} {
  set crossings 0
  set wire 0.0
  set previous ""
  foreach name $names {
    if {$previous ne ""} {
      lassign [dict get $flops $previous place] x0 y0
      lassign [dict get $flops $name place] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
      if {[dict get $flops $previous leaf] ne [dict get $flops $name leaf]} {
        incr crossings
      }
    }
    set previous $name
  }
  list $crossings $wire
}

# Restitch the scan chains so that consecutive flops share a clock leaf or
# cross to a leaf of the same branch at the least skew.
#
# heads: net on each chain's first scan input (chain_head)
# tails: pin that each chain's last flop drives (chain_tail)
# axis: x or y, along which the flops are cut into one strip a chain
# skew_cost: microns of chain wire that one ps of hold skew is worth
# starts, ends: {name x y window} of the point where each chain enters and
#   leaves, the window as {scene {early late}}, or empty for the flops' mean
# report: open channel for the chain report
#
# Returns the scan flops' mean clock window by scene.
proc restitch_chains {heads tails axis skew_cost starts ends report} {
  set block [ord::get_db_block]
  set chains [llength $heads]
  set scenes {fast slow}

  # stitch of placement
  set old_orders [lmap head $heads { chain_flops $head }]

  # scan flops with their leaves and clock windows
  set flops {}
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set leaf [scan_leaf $inst]
    set window {}
    foreach scene $scenes {
      dict set window $scene [clock_window [get_pins $name/CLK] $scene]
    }
    dict set flops $name [dict create inst $inst leaf [$leaf getName] place [box_centre [$inst getBBox]] window $window]
    dict lappend leaves [$leaf getName] $name
  }
  set old_count [tcl::mathop::+ {*}[lmap order $old_orders { llength $order }]]
  puts "flow: [dict size $flops] scan flops on [dict size $leaves] clock leaves, $old_count on the chains of placement"

  # mean window of the scan flops, for the ports
  set mean {}
  foreach scene $scenes {
    set early 0.0
    set late 0.0
    dict for {name flop} $flops {
      lassign [dict get $flop window $scene] flop_early flop_late
      set early [expr {$early + $flop_early}]
      set late [expr {$late + $flop_late}]
    }
    dict set mean $scene [list [expr {$early / [dict size $flops]}] [expr {$late / [dict size $flops]}]]
  }

  # leaf centres, windows and clock paths
  set leaf_places {}
  set leaf_windows {}
  set paths {}
  set tree_windows {}
  dict for {leaf names} $leaves {
    set x 0.0
    set y 0.0
    set window {}
    foreach scene $scenes {
      dict set window $scene {0.0 0.0}
    }
    foreach name $names {
      lassign [dict get $flops $name place] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
      foreach scene $scenes {
        lassign [dict get $window $scene] early late
        lassign [dict get $flops $name window $scene] flop_early flop_late
        dict set window $scene [list [expr {$early + $flop_early / [llength $names]}] [expr {$late + $flop_late / [llength $names]}]]
      }
    }
    dict set leaf_places $leaf [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
    dict set leaf_windows $leaf $window
    set path {}
    foreach step [clock_path [$block findNet $leaf]] {
      lassign $step net pin
      set net_name [$net getName]
      if {![dict exists $tree_windows $net_name]} {
        set window {}
        foreach scene $scenes {
          if {$pin eq ""} {
            dict set window $scene {0.0 0.0}
          } else {
            dict set window $scene [clock_window [get_pins $pin] $scene]
          }
        }
        dict set tree_windows $net_name $window
      }
      lappend path $net_name
    }
    dict set paths $leaf $path
  }

  # Cut the leaves into one strip a chain along the axis, each chain exactly
  # its share of flops. A leaf on a cut is split along the axis.
  set coordinate [expr {$axis eq "x" ? 0 : 1}]
  set keyed [lmap {leaf place} $leaf_places { list $leaf [lindex $place $coordinate] }]
  set sorted {}
  foreach leaf [lmap item [lsort -real -index 1 $keyed] { lindex $item 0 }] {
    set names [dict get $leaves $leaf]
    set keyed [lmap name $names { list $name [lindex [dict get $flops $name place] $coordinate] }]
    lappend sorted {*}[lmap item [lsort -real -index 1 $keyed] { lindex $item 0 }]
  }
  set count [llength $sorted]

  # order and stitch each chain
  set results {}
  set dropped {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $sorted [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set groups {}
    foreach name $members {
      dict lappend groups [dict get $flops $name leaf] $name
    }
    set group_names [dict keys $groups]
    set boxes {}
    dict for {group names} $groups {
      set xs [lmap name $names { lindex [dict get $flops $name place] 0 }]
      set ys [lmap name $names { lindex [dict get $flops $name place] 1 }]
      dict set boxes $group [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
    lassign [lindex $starts $chain] start_name start_x start_y start_window
    lassign [lindex $ends $chain] end_name end_x end_y end_window
    if {$start_window eq ""} {
      set start_window $mean
    }
    if {$end_window eq ""} {
      set end_window $mean
    }

    # Order the leaves by distance and by the hold skew of each crossing,
    # counted from the common branch of the two leaves.
    set costs {}
    set entry {}
    set leave {}
    foreach from $group_names {
      lassign [dict get $leaf_places $from] from_x from_y
      lassign [dict get $boxes $from] from_x0 from_y0 from_x1 from_y1
      set from_window [dict get $leaf_windows $from]
      set row {}
      foreach to $group_names {
        lassign [dict get $boxes $to] to_x0 to_y0 to_x1 to_y1
        set gap [expr {max(0.0, $to_x0 - $from_x1, $from_x0 - $to_x1) + max(0.0, $to_y0 - $from_y1, $from_y0 - $to_y1)}]
        set common [common_net [dict get $paths $from] [dict get $paths $to]]
        set skew [worst_rise [hold_skew $from_window [dict get $leaf_windows $to] [dict get $tree_windows $common]]]
        lappend row [expr {$gap + $skew_cost * $skew}]
      }
      lappend costs $row
      lappend entry [expr {abs($start_x - $from_x) + abs($start_y - $from_y) \
        + $skew_cost * [worst_rise [mean_skew $start_window $from_window]]}]
      lappend leave [expr {abs($from_x - $end_x) + abs($from_y - $end_y) \
        + $skew_cost * [worst_rise [mean_skew $from_window $end_window]]}]
    }

    # The leaf nearest the chain's entry goes first and the one nearest its
    # exit last, so that the nets to the partition pin and the port stay short.
    # The others start from the shape of placement's stitch, out along the
    # lower half of the strip and back along the upper half, and the order
    # is improved from there.
    set centres [lmap name $group_names { dict get $leaf_places $name }]
    set first_group [nearest_point $centres $start_x $start_y]
    set last_group [nearest_point $centres $end_x $end_y $first_group]
    set along [expr {1 - $coordinate}]
    set middle [lindex [lsort -real [lmap centre $centres { lindex $centre $coordinate }]] [expr {[llength $centres] / 2}]]
    set average [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre $along }]] / [llength $centres]}]
    set outward [expr {[lindex [list $start_x $start_y] $along] < $average ? "-increasing" : "-decreasing"}]
    set homeward [expr {$outward eq "-increasing" ? "-decreasing" : "-increasing"}]
    set out {}
    set back {}
    for {set index 0} {$index < [llength $centres]} {incr index} {
      set centre [lindex $centres $index]
      if {$index in [list $first_group $last_group]} {
        continue
      }
      if {[lindex $centre $coordinate] < $middle} {
        lappend out [list $index [lindex $centre $along]]
      } else {
        lappend back [list $index [lindex $centre $along]]
      }
    }
    set initial [concat $first_group [lmap item [concat [lsort -real $outward -index 1 $out] \
      [lsort -real $homeward -index 1 $back]] { lindex $item 0 }] $last_group]
    set group_order [lmap index [improve_order $initial $costs $entry $leave 1] { lindex $group_names $index }]

    # Within a leaf go by location, from the flop nearest the previous one
    # to the flop nearest the next leaf.
    set order {}
    set point [list $start_x $start_y]
    for {set position 0} {$position < [llength $group_order]} {incr position} {
      set names [dict get $groups [lindex $group_order $position]]
      if {$position + 1 < [llength $group_order]} {
        set targets [lmap name [dict get $groups [lindex $group_order $position+1]] { dict get $flops $name place }]
      } else {
        set targets [list [list $end_x $end_y]]
      }
      set places [lmap name $names { dict get $flops $name place }]
      set costs {}
      set entry {}
      set leave {}
      foreach from $places {
        lassign $from from_x from_y
        lappend costs [lmap to $places { expr {abs($from_x - [lindex $to 0]) + abs($from_y - [lindex $to 1])} }]
        lappend entry [expr {abs($from_x - [lindex $point 0]) + abs($from_y - [lindex $point 1])}]
        lappend leave [tcl::mathfunc::min {*}[lmap to $targets { expr {abs($from_x - [lindex $to 0]) + abs($from_y - [lindex $to 1])} }]]
      }
      foreach index [improve_order [greedy_order $costs $entry] $costs $entry $leave] {
        lappend order [lindex $names $index]
      }
      set point [dict get $flops [lindex $order end] place]
    }

    # stitch from the chain's head through every flop to its tail
    set previous [lindex $heads $chain]
    foreach name $order {
      set inst [dict get $flops $name inst]
      set scan_pin [$inst findITerm SI]
      set old [$scan_pin getNet]
      if {$old ne $previous} {
        if {$old ne "NULL"} {
          $scan_pin disconnect
          lappend dropped [$old getName]
        }
        $scan_pin connect $previous
      }
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block ${name}__qn]
        [$inst findITerm QN] connect $previous
      }
    }
    # The top holds its port buffers with dont_touch, which is lifted for
    # the move alone.
    set tail [lindex $tails $chain]
    set old [$tail getNet]
    if {$old ne $previous} {
      set held 0
      if {![catch {$tail getInst} buffer]} {
        set held [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
      }
      $tail disconnect
      $tail connect $previous
      if {$held} {
        $buffer setDoNotTouch 1
      }
      lappend dropped [$old getName]
    }
    dict set results $chain [list $order $start_name $start_window $end_name $end_window [list $start_x $start_y] [list $end_x $end_y]]
  }

  # nets that lost their loads
  foreach name [lsort -unique $dropped] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_unloaded_buffers $net
    }
  }

  # Trace each chain again and check it against its order.
  dict for {chain result} $results {
    set traced [lmap inst [chain_flops [lindex $heads $chain]] { $inst getName }]
    if {$traced ne [lindex $result 0]} {
      stage_fail "chain $chain traces [llength $traced] flops, not its [llength [lindex $result 0]] in order"
    }
    if {[[lindex $tails $chain] getNet] ne [[[dict get $flops [lindex $traced end] inst] findITerm QN] getNet]} {
      stage_fail "chain $chain does not end on its output"
    }
  }
  set new_count [tcl::mathop::+ {*}[lmap {chain result} $results { llength [lindex $result 0] }]]
  if {$new_count != [dict size $flops]} {
    stage_fail "$new_count flops on the chains, [dict size $flops] scan flops"
  }

  set before_crossings 0
  set before_wire 0.0
  foreach order $old_orders {
    lassign [chain_figures $flops [lmap inst $order { $inst getName }]] crossings wire
    incr before_crossings $crossings
    set before_wire [expr {$before_wire + $wire}]
  }

  # report
  puts $report "Each chain lists its entry, every step from one clock leaf to another, and its exit."
  puts $report "Skew is the capture's clock arrival less the launch's, hold the capture's late arrival"
  puts $report "less the launch's early one and less the common path's spread, in ps at FF and SS."
  puts $report "Wire is the distance between consecutive flops, um that of one step."
  puts $report ""
  set lines {}
  set after_crossings 0
  set after_wire 0.0
  dict for {chain result} $results {
    lassign $result order start_name start_window end_name end_window start_point end_point
    lassign [chain_figures $flops $order] crossings wire
    incr after_crossings $crossings
    set after_wire [expr {$after_wire + $wire}]
    set first [lindex $order 0]
    set last [lindex $order end]
    lappend lines [format "chain %d: %d flops, %d leaves, %d leaf crossings, wire %.1f um" \
      $chain [llength $order] [llength [lsort -unique [lmap name $order { dict get $flops $name leaf }]]] $crossings $wire]
    lappend lines [format "  %-8s %-56s %-56s %6s %7s %7s %7s %7s  %s" \
      hop launch capture um skew_ff skew_ss hold_ff hold_ss leaves]
    set skew [mean_skew $start_window [dict get $flops $first window]]
    lassign [dict get $flops $first place] x y
    lappend lines [format "  %-8s %-56s %-56s %6.1f %+7.1f %+7.1f" entry $start_name $first \
      [expr {abs($x - [lindex $start_point 0]) + abs($y - [lindex $start_point 1])}] [dict get $skew fast] [dict get $skew slow]]
    set previous ""
    set position 0
    foreach name $order {
      incr position
      if {$previous ne "" && [dict get $flops $previous leaf] ne [dict get $flops $name leaf]} {
        set from [dict get $flops $previous leaf]
        set to [dict get $flops $name leaf]
        set common [common_net [dict get $paths $from] [dict get $paths $to]]
        set launch [dict get $flops $previous window]
        set capture [dict get $flops $name window]
        set skew [mean_skew $launch $capture]
        set hold [hold_skew $launch $capture [dict get $tree_windows $common]]
        lassign [dict get $flops $previous place] x0 y0
        lassign [dict get $flops $name place] x1 y1
        lappend lines [format "  %-8d %-56s %-56s %6.1f %+7.1f %+7.1f %+7.1f %+7.1f  %s %s" \
          $position $previous $name [expr {abs($x1 - $x0) + abs($y1 - $y0)}] [dict get $skew fast] [dict get $skew slow] \
          [dict get $hold fast] [dict get $hold slow] $from $to]
      }
      set previous $name
    }
    set skew [mean_skew [dict get $flops $last window] $end_window]
    lassign [dict get $flops $last place] x y
    lappend lines [format "  %-8s %-56s %-56s %6.1f %+7.1f %+7.1f" exit $last $end_name \
      [expr {abs($x - [lindex $end_point 0]) + abs($y - [lindex $end_point 1])}] [dict get $skew fast] [dict get $skew slow]]
    lappend lines ""
  }
  puts $report [format "placement's chains: %d leaf crossings, wire %.1f um" $before_crossings $before_wire]
  puts $report [format "chains by leaf: %d leaf crossings, wire %.1f um" $after_crossings $after_wire]
  puts $report ""
  puts $report [string map {\\ ""} [join $lines "\n"]]
  puts [format "flow: chains restitched by clock leaf, leaf crossings %d before and %d after, wire %.1f um before and %.1f um after" \
    $before_crossings $after_crossings $before_wire $after_wire]
  return $mean
}
