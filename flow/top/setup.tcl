# Top level layout session

source flow/kit.tcl
source flow/top/settings.tcl
set top_top scupper
set top_dir $::env(TOP_DIR)
set top_reports $top_dir/reports
file mkdir $top_reports

# threads
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# kit and memory views
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach lef [kit_macro_lefs $top_top] {
  read_lef $lef
}

# Place and legalize at the slow corner alone. A stage that repairs setup
# and hold together sets top_corners to both corners first.
if {![info exists top_corners]} {
  set top_corners slow
}
set top_part_libs [dict create slow $::env(TOP_PART_LIB)]
if {[info exists ::env(TOP_PART_FAST_LIB)]} {
  dict set top_part_libs fast $::env(TOP_PART_FAST_LIB)
}
foreach corner $top_corners {
  if {![dict exists $top_part_libs $corner]} {
    puts "flow: FAIL no partition timing view named for the $corner corner"
    exit 1
  }
}

# partition abstract and timing views
foreach view [concat [list $::env(TOP_PART_LEF)] [dict values $top_part_libs]] {
  if {![file exists $view]} {
    puts "flow: FAIL missing partition view $view"
    exit 1
  }
}
read_lef $::env(TOP_PART_LEF)

# cell, memory and partition timing, one set a corner
if {[llength $top_corners] > 1} {
  define_corners {*}$top_corners
  foreach corner $top_corners {
    foreach lib [concat [set kit_${corner}_libs] [kit_macro_libs $top_top] [list [dict get $top_part_libs $corner]]] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $kit_slow_libs [kit_macro_libs $top_top] [list $::env(TOP_PART_LIB)]] {
    read_liberty $lib
  }
}
set_dont_use $kit_layout_dont_use

# Read a stage's database with its constraints and wire values, then the
# layout tool's own settings where the build names a file of them.
proc load_stage {name} {
  read_db $::top_dir/$name.odb
  read_sdc $::env(TOP_SDC)
  source $::kit_dir/setRC.tcl
  if {[info exists ::env(TOP_TOOL_SETTINGS)] && $::env(TOP_TOOL_SETTINGS) ne ""} {
    source $::env(TOP_TOOL_SETTINGS)
  }
  puts "flow: loaded $name"
}

# Return the clock pins of the registers that capture the partitions' return
# buses, found through the OR merge.
proc partition_capture_clocks {} {
  set pending {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "scupper_part"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] && [regexp {^(ro|pn|fn)_} $name] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  set clocks [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set clocks [$inst getName] [get_pins [$inst getName]/CLK]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict values $clocks]
}

# Give the checks at the partition pins, and at the registers that capture
# the partitions' return buses, the margin for repair.
proc keep_partition_margins {} {
  set pins {}
  foreach cell [get_cells -filter "ref_name == scupper_part"] {
    lappend pins [get_pins [get_full_name $cell]/clk]
  }
  set captures [partition_capture_clocks]
  if {[llength $pins] == 0 || [llength $captures] == 0} {
    puts "flow: FAIL no partition clock pins or return bus registers"
    exit 1
  }
  set_clock_uncertainty -setup $::top_partition_setup_uncertainty $pins
  set_clock_uncertainty -setup $::top_return_setup_uncertainty $captures
  set_clock_uncertainty -hold $::top_partition_hold_uncertainty $pins
  puts "flow: repair keeps partition margins at [llength $pins] partition and [llength $captures] register clock pins"
}

# Return the nets of the OR merge that carry the return buses of more than
# one partition, found from each partition's output pins.
proc shared_merge_nets {} {
  set reached [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "scupper_part"} {
      continue
    }
    set pending {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(ro|pn|fn)_} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
    set seen [dict create]
    while {[llength $pending] > 0} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      dict lappend reached [$net getName] [$inst getName]
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  set block [ord::get_db_block]
  set shared {}
  dict for {name partitions} $reached {
    set net [$block findNet $name]
    if {[llength $partitions] > 1 && ![$net isDoNotTouch]} {
      lappend shared $net
    }
  }
  return $shared
}

# Repair hold with the return margin at the capture registers and the
# shared nets of the OR merge held as they are. Hold delay for a near
# pair's return bus then goes on that partition's own branch, since a delay
# after the merge is paid by all eight placements, and the far pairs' setup
# has no room for it. The margin is taken off again afterwards, because the
# setup repair also mends hold and would put its delay after the merge.
# Any arguments go on to the repair, such as -hold_missed_only.
proc repair_top_hold {args} {
  set shared [shared_merge_nets]
  set captures [partition_capture_clocks]
  if {[llength $shared] == 0 || [llength $captures] == 0} {
    stage_fail "no shared nets in the OR merge of the return buses or no registers behind it"
  }
  set_clock_uncertainty -hold $::top_return_hold_uncertainty $captures
  foreach net $shared {
    $net setDoNotTouch 1
  }
  unset_dont_use [get_lib_cells $::kit_hold_cells]
  repair_timing -hold -hold_margin $::top_hold_margin {*}$args
  set_dont_use [get_lib_cells $::kit_hold_cells]
  foreach net $shared {
    $net setDoNotTouch 0
  }
  unset_clock_uncertainty -hold $captures
  puts "flow: hold repair kept [llength $shared] shared nets of the OR merge as they were and $::top_return_hold_uncertainty ps at [llength $captures] return registers"
}

# Write a stage's database and DEF.
proc save_stage {name} {
  write_db $::top_dir/$name.odb
  write_def $::top_dir/$name.def
  puts "flow: saved $name"
}

# Stop the stage with a message.
proc stage_fail {message} {
  puts "flow: FAIL $message"
  exit 1
}
