# Functional patch on the routed top

# read the patch
set patch_ends {}
set patch_cells {}
set handle [open $::env(ECO_PATCH)]
while {[gets $handle line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  switch [lindex $line 0] {
    end {
      lappend patch_ends [lrange $line 1 end]
    }
    cell {
      lappend patch_cells [lrange $line 1 end]
    }
    default {
      stage_fail "unread patch line: $line"
    }
  }
}
close $handle
puts "eco: patch of [llength $patch_cells] cells and [llength $patch_ends] cone ends"

# Return the database net of a patch reference, making new nets.
proc patch_net {reference} {
  lassign $reference kind name
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$kind eq "base"} {
    if {$net eq "NULL"} {
      stage_fail "base net $name is not in the routed database"
    }
  } elseif {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  dict set ::touched $name 1
  return $net
}

# add the new cells
set new_cells {}
foreach cell $patch_cells {
  lassign $cell name master_name source pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    stage_fail "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin reference} $pins {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  lappend new_cells $inst
}

# hook the changed cone ends to the new logic
set dropped {}
foreach end $patch_ends {
  lassign $end name reference
  if {[string match port:* $name]} {
    set bterm [$block findBTerm [string range $name 5 end]]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect [patch_net $reference]
  } else {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      stage_fail "cone end $name is not in the routed database"
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $reference]
  }
  if {$old ne "NULL"} {
    lappend dropped $old
    dict set touched [$old getName] 1
  }
}

# Remove the gates that nothing reads any more, back through their inputs.
set removed_cells {}
while {[llength $dropped] > 0} {
  set net [lindex $dropped end]
  set dropped [lrange $dropped 0 end-1]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set read 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set read 1
    }
  }
  if {$read} {
    continue
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} [[$driver getMaster] getName]]} {
    continue
  }
  set outputs_read 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          set outputs_read 1
        }
      }
    }
  }
  if {$outputs_read} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      lappend dropped $input
      dict set touched [$input getName] 1
    }
  }
  lappend removed_cells [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: removed [llength $removed_cells] cells that nothing reads: $removed_cells"
