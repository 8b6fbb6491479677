# Partition scan flop swap

source flow/part/setup.tcl
load_stage 2_2_grid
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  stage_fail "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Swap each flop for the scan flop of the same drive and threshold. The
# masters differ in their pins, so a new instance takes the old one's nets
# and then its name. The scan input stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    stage_fail "no scan twin for $master_name"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "flow: swapped $swapped flops for scan flops"

# Fail on any flop or latch left without a scan twin.
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
if {[llength $left] > 0} {
  stage_fail "[llength $left] registers without a scan twin, first [lindex $left 0]"
}
if {$swapped == 0} {
  stage_fail "no flop was swapped"
}

# supplies of the new flops
global_connect

save_stage 2_3_scan
