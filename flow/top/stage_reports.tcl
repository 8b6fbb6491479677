# Top level stage reports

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

# Return the two numbers of a "min:max" field as their mean.
proc mean_of_range {text} {
  if {[scan $text %f:%f low high] != 2} {
    return ""
  }
  return [expr {($low + $high) / 2.0}]
}

# Return {corner {pin latency}} of the spine's registers in picoseconds,
# midway between early and late, from the helper that the constraints use.
proc register_latencies {clock} {
  set found {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict for {pin latency} $pins {
      if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        dict set found $corner $pin $latency
      }
    }
  }
  return $found
}

# Read the clock tree delay inside the partition from its timing view, as
# {slews mean_delays}: the mean of the early and late rising tables.
proc partition_tree_table {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set clock_pin [string first {pin("clk")} $text]
  if {$clock_pin < 0} {
    stage_fail "no clk pin in $lib_file"
  }
  set tables {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $clock_pin]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      stage_fail "no $kind table on clk in $lib_file"
    }
    lappend tables [split $values ,]
  }
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp -start $at {index_1\("([^"]+)"\)} $text -> slews]} {
    stage_fail "no index for $template in $lib_file"
  }
  set means [lmap early [lindex $tables 0] late [lindex $tables 1] { expr {($early + $late) / 2.0} }]
  return [list [split $slews ,] $means]
}

# Return a table's value at a slew, by straight lines between its points.
proc table_value {table slew} {
  lassign $table slews values
  set last [expr {[llength $slews] - 1}]
  for {set index 1} {$index < $last && $slew > [lindex $slews $index]} {incr index} {}
  set low [lindex $slews [expr {$index - 1}]]
  set high [lindex $slews $index]
  set fraction [expr {max(0.0, min(1.0, double($slew - $low) / ($high - $low)))}]
  set start [lindex $values [expr {$index - 1}]]
  return [expr {$start + $fraction * ([lindex $values $index] - $start)}]
}

# Return {corner {partition latency}} of the partitions' registers: the
# arrival at each partition's clock pin plus the tree inside it.
proc partition_latencies {} {
  set found {}
  foreach corner $::top_corners {
    set table [partition_tree_table [dict get $::top_part_libs $corner]]
    set pins [get_pins -quiet u_part*/clk]
    if {[llength $pins] != 2 * $::top_pairs} {
      stage_fail "found [llength $pins] partition clock pins"
    }
    foreach pin $pins {
      set name [get_full_name $pin]
      with_output_to_variable arrival_text [list report_arrival -scene $corner -digits 3 $name]
      with_output_to_variable slew_text [list report_slews -scenes $corner -digits 3 $name]
      if {![regexp {\(clk \^\) r (\S+)} $arrival_text -> arrival] || ![regexp {\^ (\S+)} $slew_text -> slew]} {
        stage_fail "no clock arrival at $name"
      }
      set inside [table_value $table [mean_of_range $slew]]
      dict set found $corner [get_full_name [$pin instance]] [expr {[mean_of_range $arrival] + $inside}]
    }
  }
  return $found
}

# Return the clock pins of the hub memories by name.
proc memory_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in [list $::top_norm_master $::top_scale_master $::top_mask_master]} {
      lappend pins [$inst getName]/clk
    }
  }
  return $pins
}

# Write the timing, clock and area reports of a stage and print its figures.
# Setup is judged at the slow corner and hold at the fast one.
proc report_stage {stage} {
  set base $::top_reports/$stage
  set block [ord::get_db_block]

  # paths at each corner
  foreach corner $::top_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 \
      -fields {slew cap fanout} -digits 1 > ${base}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 \
      -fields {slew cap fanout} -digits 1 > ${base}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${base}_electrical.rpt

  # clock tree, with and without the partitions' own trees
  report_clock_skew -setup -digits 1 > ${base}_clock.rpt
  report_clock_skew -hold -digits 1 >> ${base}_clock.rpt
  report_clock_skew -setup -include_internal_latency -digits 1 >> ${base}_clock.rpt
  report_clock_latency -digits 1 >> ${base}_clock.rpt
  report_clock_latency -include_internal_latency -digits 1 >> ${base}_clock.rpt
  set clock_figures {}
  set registers [register_latencies clk]
  set partitions [partition_latencies]
  set arrivals [open ${base}_partition_clocks.rpt w]
  foreach corner $::top_corners {
    if {![dict exists $registers $corner]} {
      stage_fail "no register clock arrivals at the $corner corner"
    }
    set pins [dict get $registers $corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    set skew [expr {[tcl::mathfunc::max {*}[dict values $pins]] - [tcl::mathfunc::min {*}[dict values $pins]]}]
    set offset 0.0
    foreach latency [dict values $pins] {
      set offset [expr {max($offset, abs($latency - $mean))}]
    }
    set partition_offset 0.0
    dict for {name latency} [dict get $partitions $corner] {
      puts $arrivals [format "%s %s registers %.1f ps, spine mean %.1f ps, %+.1f ps" $corner $name $latency $mean [expr {$latency - $mean}]]
      if {abs($latency - $mean) > abs($partition_offset)} {
        set partition_offset [expr {$latency - $mean}]
      }
    }
    set lead 0.0
    foreach pin [memory_clock_pins] {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {[regexp {\(clk \^\) r (\S+)} $text -> range]} {
        set lead [expr {max($lead, $mean - [mean_of_range $range])}]
      }
    }
    lappend clock_figures [format "insertion_%s %.1f register_skew_%s %.1f register_offset_%s %.1f partition_offset_%s %.1f memory_lead_%s %.1f" \
      $corner $mean $corner $skew $corner $offset $corner $partition_offset $corner $lead]
  }
  close $arrivals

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
  set figures {}
  foreach corner $::top_corners {
    lappend figures setup_${corner}_wns [corner_slack $corner max] setup_${corner}_tns [corner_tns $corner max] \
      hold_${corner}_wns [corner_slack $corner min] hold_${corner}_tns [corner_tns $corner min]
  }

  # Where the repair reads the partitions' budgets, give its own slack too.
  if {[info exists ::top_contract_corners]} {
    foreach corner $::top_contract_corners {
      lappend figures setup_${corner}_wns [corner_slack $corner max] hold_${corner}_wns [corner_slack $corner min]
    }
  }
  set summary [open ${base}_figures.rpt w]
  puts $summary "$figures [join $clock_figures] cells $cells"
  puts $summary $area
  close $summary
  puts "flow: $stage $figures"
  puts "flow: $stage [join $clock_figures] cells $cells $area"
}
