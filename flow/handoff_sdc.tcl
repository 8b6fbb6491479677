# Standalone hand-off constraints

source flow/kit.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set name "$level $mode $corner"

# Stop on anything that cannot be read, measured or rewritten.
proc give_up {message} {
  puts "handoff: FAIL $::name: $message"
  exit 1
}

# inputs of the level and corner
set corner_names {slow {SS, 0.63 V, 100 C} fast {FF, 0.77 V, 0 C} typical {TT, 0.70 V, 25 C}}
if {![dict exists $corner_names $corner] || ![info exists kit_${corner}_libs]} {
  give_up "no libraries for the $corner corner"
}
set flow_sdc $::env(HANDOFF_FLOW_SDC)
set netlist $handoff_dir/$level/$level.v
set parasitics $handoff_dir/$level/$level.spef
set libraries [concat [set kit_${corner}_libs] [kit_macro_libs $level]]
set views {}
if {$level eq "scupper"} {
  lappend views $handoff_dir/scupper_part/scupper_part_$corner.lib
}
foreach input [concat [list $flow_sdc $netlist $parasitics] $libraries $views] {
  if {![file readable $input]} {
    give_up "cannot read $input"
  }
}
set output $handoff_dir/$level/${level}_${mode}_$corner.sdc
puts "handoff: $name constraints from $flow_sdc"

# libraries, netlist and parasitics
foreach library [concat $libraries $views] {
  read_liberty $library
}
read_verilog $netlist
if {[catch {link_design $level} message]} {
  give_up "link failed: $message"
}
read_spef $parasitics
puts "handoff: read $netlist and $parasitics"

# flow constraints on the built tree
set ::clock_tree_built 1
if {[catch {read_sdc $flow_sdc} message]} {
  give_up "cannot read $flow_sdc: $message"
}
set_propagated_clock [all_clocks]

# Find the variable that holds the helper's words and the register that
# they name. The timer adds that register's late clock arrival to a -max
# delay and its early arrival to a -min delay, so these two are carried
# over rather than the mean.
set sdc_file [open $flow_sdc]
set sdc_lines [split [string trimright [read $sdc_file] "\n"] "\n"]
close $sdc_file
set words_name {}
foreach line $sdc_lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> words_name clock_name]} {
    break
  }
}
if {$words_name eq "" || ![info exists ::$words_name]} {
  give_up "$flow_sdc takes no words from at_mean_arrival"
}
set words [set ::$words_name]
set at [lsearch -exact $words -reference_pin]
if {$at < 0} {
  give_up "the helper gave no reference register ($words)"
}
set reference [get_full_name [lindex $words $at+1]]
set late [get_property [lindex $words $at+1] arrival_max_rise]
set early [get_property [lindex $words $at+1] arrival_min_rise]
set mean [mean_clock_arrival $clock_name]
foreach value [list $late $early $mean] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    give_up "no clock arrival at $reference ($late late, $early early, $mean mean)"
  }
}
puts [format "handoff: reference %s, late %.3f ps, early %.3f ps, mean of the registers %.3f ps" \
  $reference $late $early $mean]

# Return a paragraph as comment lines of at most 76 characters.
proc comment_lines {text} {
  set lines {}
  set line "#"
  foreach word [lsearch -all -inline -not -exact [split $text " "] ""] {
    if {[string length "$line $word"] > 76 && $line ne "#"} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
}

# Return the plain delay and its comment for a budget against the reference.
proc plain_delay {command side budget} {
  set arrival [expr {$side eq "-max" ? $::late : $::early}]
  set which [expr {$side eq "-max" ? "late" : "early"}]
  if {$command eq "set_input_delay"} {
    set value [expr {$budget + $arrival}]
    set sign +
  } else {
    set value [expr {$budget - $arrival}]
    set sign -
  }
  list [format %.3f $value] [format "# %s ps %s %s arrival %.3f ps" $budget $sign $which $arrival]
}

# Rewrite the flow's constraints line by line. The helper lines give way to
# the reference and a propagated clock, and each budget becomes a number.
set title "[string trimright [lindex $sdc_lines 0]], $corner corner"
set rewritten {}
set comments {}
set in_views_block 0
set delays 0
set number 0
foreach line $sdc_lines {
  incr number
  if {$number == 1} {
    if {![string match "# *" $line]} {
      give_up "$flow_sdc has no title line"
    }
    continue
  }

  # hold comments until the line that they describe
  if {[string match "#*" $line]} {
    lappend comments $line
    continue
  }

  # The driver on the clock port is part of every clock arrival below, so
  # the timing view switch around it is dropped along with its explanation.
  if {[regexp {^if \{!\[info exists ::timing_views\] \|\| !\$::timing_views\} \{$} $line]} {
    set first [lsearch -regexp $comments {[Tt]iming.views}]
    if {$first > 0} {
      set comments [lrange $comments 0 $first-1]
    }
    lappend comments "# The port delays count the clock arrival through this driver on clk."
    set in_views_block 1
    continue
  }
  if {$in_views_block} {
    if {$line eq "\}"} {
      set in_views_block 0
    } else {
      lappend rewritten {*}$comments [string trim $line]
      set comments {}
    }
    continue
  }

  # the helper and its words
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    continue
  }
  if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+\w+\]\s*$} $line]} {
    lappend rewritten {*}$comments {*}[comment_lines [format "The budgets count from the mean clock\
      arrival at the registers, %.1f ps at this corner, and are taken at the register nearest that mean,\
      %s. The clock reaches it %.3f ps (late) and %.3f ps (early) after its edge at the %s port, so each\
      -max delay below adds the late arrival to an input budget or takes it from an output budget, and\
      each -min delay does the same with the early arrival." $mean $reference $late $early $clock_name]] \
      "set_propagated_clock \[get_clocks $clock_name\]"
    set comments {}
    continue
  }
  if {[regexp "^(set_input_delay|set_output_delay) \\{\\*\\}\\\$$words_name (-max|-min) (-?\[0-9.\]+) (\\S.*)\$" \
    $line -> command side budget ports]} {
    lassign [plain_delay $command $side $budget] value note
    lappend rewritten {*}$comments $note "$command -clock $clock_name $side $value $ports"
    set comments {}
    incr delays
    continue
  }

  # Anything else that needs the helper or the flow cannot be given to an
  # integrator.
  if {[regexp "\\\$$words_name\\M|clock_arrival|/opt/signoff|timing_views|clock_tree_built|^\\s*source\\s" $line]} {
    give_up "cannot rewrite line $number of $flow_sdc: $line"
  }
  lappend rewritten {*}$comments $line
  set comments {}
}
if {$in_views_block || $delays == 0} {
  give_up "$flow_sdc ended in the timing view switch or set no port delay"
}
lappend rewritten {*}$comments

# head and body
set sources "[file tail $netlist] and [file tail $parasitics]"
if {[llength $views]} {
  set sources "$sources with the partition timing view [file tail [lindex $views 0]]"
}
set head [concat [list $title "#"] [comment_lines "Generated by flow/handoff_sdc.tcl from $flow_sdc,\
  with the clock arrival that the static timing analyzer finds on $sources of this hand-off at the\
  $corner corner ([dict get $corner_names $corner]). Do not edit. The port delays are plain numbers,\
  so they hold for this layout's clock tree and this corner only."]]
set partial [open $output.partial w]
puts $partial [join [concat $head $rewritten] "\n"]
close $partial
file rename -force $output.partial $output
puts "handoff: wrote $output, $delays port delays"
