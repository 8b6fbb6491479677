# Cone values for the functional ECO

# Every net gets the value that its cone computes over a fixed set of input
# patterns. The cone's leaves (register, clock gate and macro outputs, input
# ports) draw their patterns from their own names, which synthesis and layout
# keep, so two netlists give equal values to nets of equal function, however
# their gates are built, sized or buffered. Unequal values prove a
# difference. Equal values are confirmed afterwards by the equivalence check.

set eco_pattern_words 32
set eco_pattern_bits [expr {64 * $eco_pattern_words}]
set eco_all_ones [expr {(1 << $eco_pattern_bits) - 1}]

# Inputs that carry clocks or scan are left out of the comparison, because
# the layout adds the tree and the chains after synthesis.
set eco_skip_pins {CLK SI SE clk scan_in* scan_en}
set eco_skip_ports {scan_out*}

# Return whether a master ends a cone: registers, latches, clock gates,
# memories and partitions.
proc cone_stop {master} {
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} [$master getName]]
}

# Return the patterns of a leaf, drawn from its name by a 64-bit hash and
# a splitmix sequence.
proc leaf_value {name} {
  set mask 0xFFFFFFFFFFFFFFFF
  set state 0xCBF29CE484222325
  foreach code [scan $name [string repeat %c [string length $name]]] {
    set state [expr {(($state ^ $code) * 0x100000001B3) & $mask}]
  }
  set value 0
  for {set word 0} {$word < $::eco_pattern_words} {incr word} {
    set state [expr {($state + 0x9E3779B97F4A7C15) & $mask}]
    set mixed [expr {(($state ^ ($state >> 30)) * 0xBF58476D1CE4E5B9) & $mask}]
    set mixed [expr {(($mixed ^ ($mixed >> 27)) * 0x94D049BB133111EB) & $mask}]
    set value [expr {($value << 64) | ($mixed ^ ($mixed >> 31))}]
  }
  return $value
}

# Return an output pin's Liberty function as a Tcl expression over the
# array 'in', one expression per master and pin.
proc pin_expression {master pin} {
  global pin_expressions
  set key [$master getName]/$pin
  if {[info exists pin_expressions($key)]} {
    return $pin_expressions($key)
  }
  set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/$pin] 0]
  if {$lib_pin eq ""} {
    error "eco: no Liberty pin $key"
  }
  set function [get_property $lib_pin function]
  if {$function eq ""} {
    error "eco: $key has no function"
  }
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$in(&)} text
  set text [string map {* & + | ! ~} $text]
  regsub -all {(^|[^0-9A-Za-z_)])1\M} $text {\1$::eco_all_ones} text
  set pin_expressions($key) "($text) & \$::eco_all_ones"
  return $pin_expressions($key)
}

# Return the value of a net, from its driver.
proc net_value {net} {
  global net_values
  if {$net eq "NULL"} {
    return 0
  }
  set name [$net getName]
  if {[info exists net_values($name)]} {
    return $net_values($name)
  }
  set value 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set value [leaf_value port:[$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[cone_stop [$inst getMaster]]} {
      set value [leaf_value [$inst getName]/$pin]
      continue
    }
    set expression [pin_expression [$inst getMaster] $pin]
    array unset in
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set in([[$input getMTerm] getName]) [net_value [$input getNet]]
      }
    }
    set value [expr $expression]
  }
  set net_values($name) $value
  return $value
}

# Return whether an input pin or output port takes part in the comparison.
proc compared_pin {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Return {endpoint net} for every cone end: each compared input of a
# register, clock gate or macro, and each compared output port.
proc cone_ends {block} {
  set ends {}
  foreach inst [$block getInsts] {
    if {![cone_stop [$inst getMaster]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [compared_pin $pin $::eco_skip_pins]} {
        lappend ends [$inst getName]/$pin [$iterm getNet]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [compared_pin [$bterm getName] $::eco_skip_ports]} {
      lappend ends port:[$bterm getName] [$bterm getNet]
    }
  }
  return $ends
}
