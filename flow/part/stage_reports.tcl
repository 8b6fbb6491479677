# Partition stage reports

# Return a slack at one corner in picoseconds, rounded to 0.1.
proc corner_slack {corner side} {
  set slack [sta::worst_slack_scene [sta::find_corner $corner] $side]
  return [format %.1f [sta::time_sta_ui $slack]]
}

# Return the total negative slack at one corner in picoseconds.
proc corner_tns {corner side} {
  set tns [sta::total_negative_slack_scene_cmd [sta::find_corner $corner] $side]
  return [format %.1f [sta::time_sta_ui $tns]]
}

# Return {corner {pin latency}} of the registers of a clock in picoseconds,
# midway between early and late, from the helper that the constraints use.
proc register_latencies {clock} {
  set found {}
  if {[info commands ::clock_arrival::sinks] ne ""} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      dict for {pin latency} $pins {
        dict set found $corner $pin $latency
      }
    }
  } else {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict set found $corner $pin [sta::time_sta_ui $time]
      }
    }
  }
  return $found
}

# Split the latencies of one corner into those of registers and of memories.
proc split_latencies {pins} {
  set registers {}
  set memories {}
  dict for {pin latency} $pins {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      dict set memories $pin $latency
    } else {
      dict set registers $pin $latency
    }
  }
  return [list $registers $memories]
}

# Write the timing, clock and area reports of a stage and print its figures.
# Setup is judged at the slow corner and hold at the fast one.
proc report_stage {stage} {
  set base $::part_reports/$stage
  set block [ord::get_db_block]

  # paths at each corner
  foreach corner $::part_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 \
      -fields {slew cap fanout} -digits 1 > ${base}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 \
      -fields {slew cap fanout} -digits 1 > ${base}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${base}_electrical.rpt

  # clock tree
  report_clock_skew -setup -digits 1 > ${base}_clock.rpt
  report_clock_skew -hold -digits 1 >> ${base}_clock.rpt
  report_clock_latency -digits 1 >> ${base}_clock.rpt
  set clock_figures {}
  dict for {corner all} [register_latencies clk] {
    lassign [split_latencies $all] pins memories
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    set offset 0.0
    foreach latency [dict values $pins] {
      set offset [expr {max($offset, abs($latency - $mean))}]
    }
    set skew [expr {[tcl::mathfunc::max {*}[dict values $pins]] - [tcl::mathfunc::min {*}[dict values $pins]]}]
    set lead 0.0
    if {[dict size $memories] > 0} {
      set lead [expr {$mean - [tcl::mathfunc::max {*}[dict values $memories]]}]
    }
    lappend clock_figures [format "insertion_%s %.1f register_skew_%s %.1f register_offset_%s %.1f memory_lead_%s %.1f" \
      $corner $mean $corner $skew $corner $offset $corner $lead]
  }

  # cells and area
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      incr cells
    }
  }
  report_design_area > ${base}_area.rpt
  set area [string trim [exec cat ${base}_area.rpt]]

  # figures
  set figures [format "setup_slow_wns %s setup_slow_tns %s hold_fast_wns %s hold_fast_tns %s setup_fast_wns %s hold_slow_wns %s" \
    [corner_slack slow max] [corner_tns slow max] [corner_slack fast min] [corner_tns fast min] \
    [corner_slack fast max] [corner_slack slow min]]
  set summary [open ${base}_figures.rpt w]
  puts $summary "$figures [join $clock_figures] cells $cells"
  puts $summary $area
  close $summary
  puts "flow: $stage $figures"
  puts "flow: $stage [join $clock_figures] cells $cells $area"
}
