# Hold repair trace

set trace_level $::env(TRACE_LEVEL)
set trace_stage $::env(TRACE_STAGE)
set trace_output $::env(TRACE_OUTPUT)

# Stop the trace with a message.
proc trace_fail {message} {
  puts "trace: FAIL $message"
  exit 1
}

# session of the level, both corners as the tree stage loads them
if {$trace_level eq "part"} {
  set part_corners {slow fast}
  source flow/part/setup.tcl
  set stage_dir $part_dir
} elseif {$trace_level eq "top"} {
  set top_corners {slow fast}
  source flow/top/setup.tcl
  set stage_dir $top_dir
} else {
  trace_fail "TRACE_LEVEL is '$trace_level', not part or top"
}
if {![file exists $stage_dir/$trace_stage.odb]} {
  trace_fail "missing $stage_dir/$trace_stage.odb"
}
file mkdir $trace_output
load_stage $trace_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell kinds
proc master_name {inst} {
  return [[$inst getMaster] getName]
}
proc is_partition {inst} {
  return [expr {[master_name $inst] eq "scupper_part"}]
}
proc is_memory {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] && [$master getName] ne "scupper_part"}]
}
proc is_clock_gate {inst} {
  return [string match ICG* [master_name $inst]]
}
proc is_register {inst} {
  return [expr {[[$inst getMaster] isSequential] && ![is_clock_gate $inst]}]
}

# Buffers and delay cells pass a path on unchanged. Inverters count too
# where a scan hop is followed back to its flop.
proc is_chain {inst} {
  return [regexp {^(BUFx|HB[0-9]x)} [master_name $inst]]
}
proc is_follower {inst} {
  return [regexp {^(BUFx|HB[0-9]x|INVx|CKINVDCx)} [master_name $inst]]
}

# Return a port or pin name without its bit index.
proc port_group {name} {
  return [regsub {\[[0-9]+\]$} $name {}]
}

# Return the bus of a partition pin: ri, sb, sq, ro, pn, fn or other.
proc partition_bus {pin} {
  if {[regexp {^(ri|sb|sq|ro|pn|fn)_} $pin -> bus]} {
    return $bus
  }
  return other
}

# Return the group of a partition input port: its bus, or its name.
proc input_group {name} {
  if {[regexp {^(ri|sb|sq)_} $name -> bus]} {
    return $bus
  }
  return [port_group $name]
}

# Registers that capture the partitions' return buses, found forward from
# the partitions' ro, pn and fn pins through any logic.
array set capture_registers {}
if {$trace_level eq "top"} {
  set pending {}
  foreach inst [$block getInsts] {
    if {![is_partition $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [partition_bus [[$iterm getMTerm] getName]] in {ro pn fn} && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  array set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        set capture_registers($inst) 1
      } elseif {![[$inst getMaster] isBlock] && ![is_clock_gate $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  array unset seen
  if {[array size capture_registers] == 0} {
    trace_fail "no register captures a partition's return bus"
  }
  puts "trace: [array size capture_registers] return bus capture registers"
}

# Return the kinds of path start that reach a net backward through any
# logic: port:GROUP, partition:BUS:INSTANCE, register, memory or constant.
array set start_memo {}
proc start_kinds {net} {
  if {[info exists ::start_memo($net)]} {
    return $::start_memo($net)
  }
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend kinds port:[input_group [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_partition $inst]} {
      lappend kinds partition:[partition_bus [[$iterm getMTerm] getName]]:[$inst getName]
    } elseif {[is_memory $inst]} {
      lappend kinds memory
    } elseif {[is_register $inst] || [is_clock_gate $inst]} {
      lappend kinds register
    } else {
      set inputs 0
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend kinds {*}[start_kinds [$input getNet]]
          incr inputs
        }
      }
      if {$inputs == 0} {
        lappend kinds constant
      }
    }
  }
  set kinds [lsort -unique $kinds]
  set ::start_memo($net) $kinds
  return $kinds
}

# Return the kind of a sink pin: scan, scan_enable, memory, broadcast:BUS,
# data, capture, enable, logic for a gate to follow, or nothing for a
# clock pin.
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[is_partition $inst]} {
    if {$pin eq "clk"} {
      return ""
    } elseif {[string match scan_in* $pin]} {
      return scan
    } elseif {$pin eq "scan_en"} {
      return scan_enable
    }
    return broadcast:[partition_bus $pin]
  }
  if {[is_memory $inst]} {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin eq "clk"} {
      return ""
    }
    return memory
  }
  if {[is_clock_gate $inst]} {
    switch -- $pin {
      CLK { return "" }
      SE { return scan_enable }
      default { return enable }
    }
  }
  if {[is_register $inst]} {
    switch -- $pin {
      CLK { return "" }
      SI { return scan }
      SE { return scan_enable }
    }
    if {[info exists ::capture_registers($inst)]} {
      return capture
    }
    return data
  }
  return logic
}

# Return the kind of an output port.
proc output_kind {name} {
  if {[string match scan_out* $name]} {
    return scan
  }
  return output:[port_group $name]
}

# Return the kinds of the sinks that a net reaches forward through any
# logic.
array set sink_memo {}
proc sink_kinds {net} {
  if {[info exists ::sink_memo($net)]} {
    return $::sink_memo($net)
  }
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend kinds [output_kind [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set kind [pin_kind $iterm]
    if {$kind eq "logic"} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend kinds {*}[sink_kinds [$output getNet]]
        }
      }
    } elseif {$kind ne ""} {
      lappend kinds $kind
    }
  }
  set kinds [lsort -unique $kinds]
  set ::sink_memo($net) $kinds
  return $kinds
}

# Return the pins and ports that a net reaches through buffers and delay
# cells alone.
proc chain_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_chain $inst]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
        continue
      }
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Return where a scan hop starts, followed back from a net through buffers,
# delay cells and inverters: {port NAME}, {partition INSTANCE},
# {register INSTANCE} or {logic NAME}.
proc scan_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list logic [$net getName]]
    }
    set inst [$driver getInst]
    if {[is_partition $inst]} {
      return [list partition $inst]
    } elseif {[is_register $inst]} {
      return [list register $inst]
    } elseif {![is_follower $inst] || [[$inst findITerm A] getNet] eq "NULL"} {
      return [list logic [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Return the clock leaf of a flop: the net on its clock pin, or the net
# behind its clock gate.
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_clock_gate [$driver getInst]]} {
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return [$net getName]
}

# Return the scan shift sub-class of a hop from a source to a sink pin or
# port.
proc scan_hop {source sink} {
  lassign $source from_kind from
  if {[string match *dbBTerm* $sink]} {
    set to_kind port
  } elseif {[is_partition [$sink getInst]]} {
    set to_kind partition
  } else {
    set to_kind register
  }
  switch -- $from_kind,$to_kind {
    register,register {
      set from_leaf [clock_leaf $from]
      set to_leaf [clock_leaf [$sink getInst]]
      if {$from_leaf eq "" || $to_leaf eq ""} {
        return ""
      }
      if {$from_leaf eq $to_leaf} {
        return "same leaf"
      }
      return "across leaves"
    }
    port,register - register,port {
      return "port hops"
    }
    port,partition - register,partition {
      return "top to partition"
    }
    partition,partition {
      return "partition to partition"
    }
    partition,register - partition,port {
      return "partition to top"
    }
  }
  return ""
}

# Return the class of a functional sink from the starts that reach it:
# return buses at the registers behind the OR merge, input ports, or other
# functional paths.
proc functional_class {kind starts} {
  set buses {}
  set partitions {}
  set ports {}
  set others 0
  foreach start $starts {
    if {[regexp {^partition:(ro|pn|fn):(.*)$} $start -> bus inst]} {
      lappend buses $bus
      lappend partitions $inst
    } elseif {[regexp {^port:(.*)$} $start -> group]} {
      lappend ports $group
    } elseif {$start ne "constant"} {
      incr others
    }
  }
  set buses [lsort -unique $buses]
  set partitions [lsort -unique $partitions]
  set ports [lsort -unique $ports]
  if {$kind eq "capture" && [llength $buses] > 0} {
    set bus [expr {[llength $buses] == 1 ? [lindex $buses 0] : [join $buses +]}]
    set partition [expr {[llength $partitions] == 1 ? [lindex $partitions 0] : "merged"}]
    return "return buses|$bus|$partition"
  }
  if {[llength $ports] > 0} {
    set group [join $ports +]
    if {$::trace_level eq "top"} {
      return "top I/O|from $group"
    }
    return "partition input ports|$group"
  }
  if {$kind eq "enable"} {
    return "other functional|clock gate enables"
  }
  if {$others == 0} {
    return ""
  }
  if {$::trace_level eq "top"} {
    return "other functional|spine"
  }
  return "other functional|partition"
}

# Return the class of a sink kind, or nothing where it has none.
proc kind_class {kind starts} {
  switch -glob -- $kind {
    scan { return "scan shift|through logic" }
    memory { return "memory inputs" }
    broadcast:* { return "broadcasts|[string range $kind 10 end]" }
    output:* {
      if {$::trace_level eq "top"} {
        return "top I/O|to [string range $kind 7 end]"
      }
      return "other functional|output ports"
    }
    data - capture - enable { return [functional_class $kind $starts] }
  }
  return ""
}

# Return one class for a set of classes: the class itself, CLASS|mixed
# where one class has several sub-classes, or shared where classes differ.
proc joined_class {classes} {
  set classes [lsort -unique $classes]
  if {[llength $classes] == 1} {
    return [lindex $classes 0]
  }
  set heads [lsort -unique [lmap class $classes { lindex [split $class |] 0 }]]
  if {[llength $heads] == 1} {
    return "[lindex $heads 0]|mixed"
  }
  return "shared|[join $heads { + }]"
}

# Return the classes of a hold cell's sinks for a set of starts, or a
# message that begins with "!" where a sink has none.
proc sink_classes {sinks starts} {
  set classes {}
  foreach sink $sinks {
    lassign $sink kind detail
    if {$kind eq "class"} {
      lappend classes $detail
      continue
    }
    set class [kind_class $kind $starts]
    if {$class eq ""} {
      return "!sink kind '$kind' with starts '$starts'"
    }
    lappend classes $class
  }
  return $classes
}

# Return {class alternative endpoints detail} of a hold cell from the sinks
# that it reaches through buffers and delay cells. Where both an input port
# and registers reach the cell, the class counts the port and the
# alternative does not, and the table takes the one that the endpoint's
# worst path before repair names. The detail says why a cell has no class.
proc cell_class {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    return [list "" "" "" "unconnected"]
  }
  set pins [chain_sinks $output]
  if {[llength $pins] == 0} {
    return [list "" "" "" "no sink"]
  }

  # sink kinds, with each scan hop classed at once
  set sinks {}
  set endpoints {}
  foreach pin $pins {
    if {[string match *dbBTerm* $pin]} {
      set kind [output_kind [$pin getName]]
    } else {
      set kind [pin_kind $pin]
    }
    if {$kind ni {logic ""}} {
      if {[string match *dbBTerm* $pin]} {
        lappend endpoints [$pin getName]
      } else {
        lappend endpoints [get_full_name [sta::db_to_sta_pin $pin]]
      }
    }
    if {$kind eq "scan"} {
      set source [scan_source $input]
      set hop [scan_hop $source $pin]
      if {$hop eq ""} {
        return [list "" "" "" "scan hop from $source"]
      }
      lappend sinks [list class "scan shift|$hop"]
    } elseif {$kind eq "logic"} {
      foreach output_pin [[$pin getInst] getITerms] {
        if {[$output_pin isOutputSignal] && [$output_pin getNet] ne "NULL"} {
          foreach deeper [sink_kinds [$output_pin getNet]] {
            lappend sinks [list $deeper ""]
          }
        }
      }
    } elseif {$kind ne ""} {
      lappend sinks [list $kind ""]
    }
  }
  if {[llength $sinks] == 0} {
    return [list "" "" "" "no timed sink"]
  }

  set starts [start_kinds $input]
  set classes [sink_classes $sinks $starts]
  if {[string index $classes 0] eq "!"} {
    return [list "" "" "" [string range $classes 1 end]]
  }
  set class [joined_class $classes]
  set ports [lsearch -all -inline -glob $starts port:*]
  set others [lsearch -all -inline -not -regexp $starts {^(port:|constant)}]
  if {[llength $ports] == 0 || [llength $others] == 0} {
    return [list $class "" $endpoints ""]
  }
  set alternatives [sink_classes $sinks $others]
  if {[string index $alternatives 0] eq "!"} {
    return [list "" "" "" [string range $alternatives 1 end]]
  }
  set alternative [joined_class $alternatives]
  if {$alternative eq $class} {
    return [list $class "" $endpoints ""]
  }
  return [list $class $alternative $endpoints ""]
}

# hold repair cells and their classes
set cells_file [open $trace_output/cells_$trace_stage.tsv w]
puts $cells_file "cell\tmaster\tarea_um2\tclass\talternative\tendpoints"
set count 0
set failed 0
set ambiguous 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lassign [cell_class $inst] class alternative endpoints detail
  if {$class eq ""} {
    puts "trace: FAIL [$inst getName] ([$master getName]) has no class: $detail"
    incr failed
    continue
  }
  if {$alternative ne ""} {
    incr ambiguous
  } else {
    set alternative -
  }
  if {[llength $endpoints] == 0} {
    set endpoints -
  }
  puts $cells_file [join [list [$inst getName] [$master getName] [format %.6f $area] $class $alternative [join $endpoints " "]] \t]
  incr count
}
puts $cells_file "# end $count cells"
close $cells_file
if {$failed > 0} {
  trace_fail "$failed hold cells in $trace_stage could not be classed"
}
puts "trace: $count hold cells in $trace_stage, $ambiguous of them reached by both an input port and registers"

# Count the final database's cells only. Its slack after repair says
# nothing about why the cells are there.
if {$trace_stage eq "6_final"} {
  puts "trace: done"
  exit 0
}

# Time the stage with wires estimated from placement, as the tree stage
# does: clock wires at the trunk layer's values, and the constraints read
# again once the tree is built, so that the port budgets count from the
# mean clock arrival.
if {$trace_level eq "part"} {
  set_routing_layers -signal $part_min_layer-$part_max_layer -clock $part_clock_min_layer-$part_max_layer
  set_wire_rc -clock -layer $part_clock_wire_layer
  set sdc_file $::env(PART_SDC)
} else {
  set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_clock_min_layer-$top_max_layer
  set_wire_rc -clock -layer $top_clock_wire_layer
  set sdc_file $::env(TOP_SDC)
}
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {fast slow} {
  puts [format "trace: %s hold worst %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_corner $corner] min]]]
}

# Return the odb pin or port of a timer pin.
proc db_pin {pin} {
  if {[get_property $pin is_port]} {
    return [[ord::get_db_block] findBTerm [get_full_name $pin]]
  }
  return [sta::sta_to_db_pin $pin]
}

# Return the partition whose output a timed path leaves, or nothing.
proc path_partition {path} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [$pin instance]
    if {[get_property $cell ref_name] eq "scupper_part"} {
      return [get_full_name $cell]
    }
  }
  return ""
}

# Return the class of a timed hold endpoint. The fast corner's worst path
# names the partition of a return bus that the OR merge joins, and decides
# between an input port and registers where both reach the endpoint.
proc endpoint_class {sink path} {
  if {[string match *dbBTerm* $sink]} {
    set kind [output_kind [$sink getName]]
  } else {
    set kind [pin_kind $sink]
  }
  set net [$sink getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {$kind eq "scan"} {
    set hop [scan_hop [scan_source $net] $sink]
    return [expr {$hop eq "" ? "" : "scan shift|$hop"}]
  }
  set starts [start_kinds $net]
  set ports [lsearch -all -inline -glob $starts port:*]
  set others [lsearch -all -inline -not -regexp $starts {^(port:|constant)}]
  if {[llength $ports] > 0 && [llength $others] > 0} {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      set starts [list port:[input_group [get_full_name $start]]]
    } else {
      set starts $others
    }
  }
  set class [kind_class $kind $starts]
  if {[string match "return buses|*|merged" $class]} {
    set partition [path_partition $path]
    if {$partition ne ""} {
      set class [string range $class 0 end-6]$partition
    }
  }
  return $class
}

# Collect the worst hold slack of every endpoint at each corner, keeping
# the fast corner's worst path for the class.
set slacks [dict create]
set paths [dict create]
foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {[dict exists $slacks $name $corner] && $slack >= [dict get $slacks $name $corner]} {
      continue
    }
    dict set slacks $name $corner $slack
    if {$corner eq "fast" || ![dict exists $paths $name]} {
      dict set paths $name [list $pin $path]
    }
  }
}
puts "trace: [dict size $slacks] timed hold endpoints"

# endpoints and their classes
set endpoints_file [open $trace_output/endpoints_$trace_stage.tsv w]
puts $endpoints_file "endpoint\tclass\tfast_ps\tslow_ps"
set count 0
set failed 0
dict for {name corners} $slacks {
  lassign [dict get $paths $name] pin path
  set sink [db_pin $pin]
  set class ""
  if {$sink ne "NULL" && $sink ne ""} {
    set class [endpoint_class $sink $path]
  }
  if {$class eq ""} {
    puts "trace: FAIL endpoint $name has no class"
    incr failed
    continue
  }
  set times {}
  foreach corner {fast slow} {
    lappend times [expr {[dict exists $corners $corner] ? [format %.3f [dict get $corners $corner]] : "-"}]
  }
  puts $endpoints_file [join [list $name $class {*}$times] \t]
  incr count
}
puts $endpoints_file "# end $count endpoints"
close $endpoints_file
if {$failed > 0} {
  trace_fail "$failed hold endpoints in $trace_stage could not be classed"
}
puts "trace: $count hold endpoints classed"

# Time the return buses from each partition on its own, since the OR merge
# gives each capture register paths from all eight and the worst path
# names only the nearest.
if {$trace_level eq "top"} {
  set returns_file [open $trace_output/returns_$trace_stage.tsv w]
  puts $returns_file "partition\tendpoint\tcorner\tslack_ps"
  set count 0
  foreach cell [get_cells -filter "ref_name == scupper_part"] {
    set partition [get_full_name $cell]
    set pins [get_pins -quiet [list $partition/ro_* $partition/pn_* $partition/fn_*]]
    if {[llength $pins] == 0} {
      trace_fail "$partition has no return bus pins"
    }
    foreach corner {fast slow} {
      foreach path [find_timing_paths -path_delay min -scenes $corner -through $pins \
        -group_path_count 10000000 -endpoint_path_count 1] {
        puts $returns_file [join [list $partition [get_full_name [get_property $path endpoint]] $corner \
          [format %.3f [get_property $path slack]]] \t]
        incr count
      }
    }
  }
  puts $returns_file "# end $count paths"
  close $returns_file
  puts "trace: $count return bus paths timed from each partition"
}
puts "trace: done"
