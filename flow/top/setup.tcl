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
# The repair stages also read each partition as its port budgets state it,
# in corners of their own. A budget is never looser than the partition's own
# paths behind its pin, so the repair meets the budgets, while the tree and
# the stage reports, which read the slow and fast corners, keep the
# partition's own timing.
set top_contract_corners {}
if {[info exists top_contract_views] && $top_contract_views} {
  set top_contract_corners {slow_contract fast_contract}
  dict set top_part_libs slow_contract $::env(TOP_PART_CONTRACT_LIB)
  dict set top_part_libs fast_contract $::env(TOP_PART_CONTRACT_FAST_LIB)
}
foreach corner [concat $top_corners $top_contract_corners] {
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
  define_corners {*}$top_corners {*}$top_contract_corners
  foreach corner [concat $top_corners $top_contract_corners] {
    set kit_corner [lindex [split $corner _] 0]
    foreach lib [concat [set kit_${kit_corner}_libs] [kit_macro_libs $top_top] [list [dict get $top_part_libs $corner]]] {
      read_liberty -corner $corner $lib
    }
  }
} elseif {[llength $top_contract_corners] > 0} {
  puts "flow: FAIL the partitions' budget views need both corners"
  exit 1
} else {
  foreach lib [concat $kit_slow_libs [kit_macro_libs $top_top] [list $::env(TOP_PART_LIB)]] {
    read_liberty $lib
  }
}
set_dont_use $kit_layout_dont_use
set hold_repair_options {}

# Read a stage's database with its constraints and wire values, then the
# layout tool's own settings where the build names a file of them.
proc load_stage {name} {
  read_db $::top_dir/$name.odb
  read_sdc $::env(TOP_SDC)
  source $::kit_dir/setRC.tcl
  if {[info exists ::env(TOP_TOOL_SETTINGS)] && $::env(TOP_TOOL_SETTINGS) ne ""} {
    uplevel #0 [list source $::env(TOP_TOOL_SETTINGS)]
  }
  puts "flow: loaded $name"
}

# Walk the OR merge of the return buses from each partition's output pins
# and return a dict: the nets that carry more than one partition (shared)
# and the clock pins of the registers that capture them (captures).
proc return_merge {} {
  set reached [dict create]
  set clocks [dict create]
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
        set load [$iterm getInst]
        set master [$load getMaster]
        if {![$iterm isInputSignal] || [$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          dict set clocks [$load getName] [get_pins [$load getName]/CLK]
          continue
        }
        foreach output [$load getITerms] {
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
  if {[llength $shared] == 0 || [dict size $clocks] == 0} {
    stage_fail "no shared nets in the OR merge of the return buses or no registers behind it"
  }
  return [dict create shared $shared captures [dict values $clocks]]
}

# Run a repair with the shared nets of the OR merge held as they are. Hold
# delay for a near pair's return bus then goes on that partition's own
# branch, since a delay after the merge is paid by all eight placements, and
# the far pairs' setup has no room for it. The setup repair is held alike,
# because it mends hold as well.
proc repair_with_merge_held {args} {
  set shared [dict get [return_merge] shared]
  foreach net $shared {
    $net setDoNotTouch 1
  }
  repair_timing {*}$args
  foreach net $shared {
    $net setDoNotTouch 0
  }
  puts "flow: repair kept [llength $shared] shared nets of the OR merge as they were"
}

# Repair setup against the stage's margin.
proc repair_top_setup {} {
  repair_with_merge_held -setup -setup_margin $::top_setup_margin
}

# Repair hold with the delay cells free. The partitions' clock pins keep
# the clock's own uncertainty: the timer credits the clock path that a
# spine register and a partition share, and the port clock check and the
# bus plan give the spine's share the same credit.
proc repair_top_hold {} {
  unset_dont_use [get_lib_cells $::kit_hold_cells]
  repair_with_merge_held -hold -hold_margin $::top_hold_margin {*}$::hold_repair_options
  set_dont_use [get_lib_cells $::kit_hold_cells]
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
