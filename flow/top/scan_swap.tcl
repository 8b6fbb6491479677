# Top level scan flop swap

source flow/top/setup.tcl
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

# Swap each spine flop for the scan flop of the same drive and threshold. A
# new instance takes the old one's nets and then its name, and its scan
# input stays open until the chains are stitched.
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

# The reset synchronizer keeps its two flops with asynchronous reset, which
# have no scan twin. Any other register left over fails the stage.
set kept {}
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
    continue
  }
  if {[string match {u_reset.u_sync.*} [$inst getName]]} {
    lappend kept [$inst getName]
  } else {
    lappend left "[$inst getName] ($master_name)"
  }
}
if {[llength $left] > 0} {
  stage_fail "[llength $left] registers without a scan twin, first [lindex $left 0]"
}
if {[llength $kept] != 2} {
  stage_fail "expected the synchronizer's two flops, found [llength $kept]: $kept"
}
if {$swapped == 0} {
  stage_fail "no flop was swapped"
}
puts "flow: kept $kept"

# supplies of the new flops
global_connect

save_stage 2_3_scan
