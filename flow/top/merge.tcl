# Top level merge chains

source flow/top/setup.tcl
load_stage 2_3_scan
set block [ord::get_db_block]
set db [ord::get_db]

# Return the partition pins at the leaves of an OR tree that drives a net,
# or nothing when the cone holds anything but OR gates of one load each.
proc or_leaves {net gates_name} {
  upvar $gates_name gates
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] eq $::top_part_master} {
    return [list $driver]
  }
  if {![regexp {^OR[2-5]x} [[$inst getMaster] getName]]} {
    return {}
  }
  if {[llength $gates] > 0 && [llength [$net getITerms]] != 2} {
    return {}
  }
  lappend gates $inst
  set leaves {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set below [or_leaves [$iterm getNet] gates]
      if {[llength $below] == 0} {
        return {}
      }
      lappend leaves {*}$below
    }
  }
  return $leaves
}

# Find the capture flops whose input is an OR of one pin from each of the
# eight partitions. These are the egress rows and the pass and fill powers.
set merges {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set gates {}
  set leaves [or_leaves $net gates]
  set sources {}
  foreach leaf $leaves {
    if {[regexp {^u_part([0-7])$} [[$leaf getInst] getName] -> index]} {
      dict set sources $index [$leaf getNet]
    }
  }
  if {[llength $leaves] == 8 && [dict size $sources] == 8} {
    lappend merges [list $net $gates $sources]
  }
}
if {[llength $merges] == 0} {
  stage_fail "no eight-way merge of partition outputs found"
}

# Synthesis balances each merge as a tree, whose branches from the eastern
# pairs all run side by side in the strip. Rebuild it as a chain from west
# to east, one gate at each pair, so that one bus crosses each pair.
set or2 [$db findMaster $top_merge_first_master]
set or3 [$db findMaster $top_merge_next_master]
set serial 0
foreach merge $merges {
  lassign $merge net gates sources
  set inner {}
  foreach gate $gates {
    set output [[$gate findITerm Y] getNet]
    if {$output ne $net} {
      lappend inner $output
    }
    odb::dbInst_destroy $gate
  }
  foreach inner_net $inner {
    odb::dbNet_destroy $inner_net
  }
  set previous ""
  for {set pair 0} {$pair < $top_pairs} {incr pair} {
    set inputs [list [dict get $sources [expr {2 * $pair}]] [dict get $sources [expr {2 * $pair + 1}]]]
    set master $or2
    if {$previous ne ""} {
      lappend inputs $previous
      set master $or3
    }
    incr serial
    set gate [odb::dbInst_create $block $master spine_merge_$serial]
    foreach pin {A B C} input $inputs {
      if {$input ne ""} {
        [$gate findITerm $pin] connect $input
      }
    }
    if {$pair == $top_pairs - 1} {
      set output $net
    } else {
      set output [odb::dbNet_create $block spine_merge_net_$serial]
    }
    [$gate findITerm Y] connect $output
    set previous $output
  }
}
puts "flow: rebuilt [llength $merges] partition merges as chains of $top_pairs gates"

# Fail on a net left without a driver.
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] == 0} {
    continue
  }
  set drivers [llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]]
  if {$drivers == 0 && [llength [$net getBTerms]] == 0} {
    stage_fail "net [$net getName] has no driver"
  }
}

# supplies of the new gates
global_connect

save_stage 2_4_merge
