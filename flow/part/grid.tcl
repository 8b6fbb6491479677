# Partition power grid

source flow/part/setup.tcl
load_stage 2_1_floorplan

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, pins on M6 for the top's M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $part_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $part_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $part_m5_width -spacing $part_m5_spacing \
  -pitch $part_m5_pitch -offset $part_m5_offset
add_pdn_stripe -grid core -layer M6 -width $part_m6_width -spacing $part_m6_spacing \
  -pitch $part_m6_pitch -offset $part_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the macros' M4 supply straps to the M5 straps above them.
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
  -orient {R0 MY MX R180} -halo "$part_macro_halo $part_macro_halo $part_macro_halo $part_macro_halo"
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Keep the supply pins on M6 alone, where the top level joins the grid. The
# generator also pins the rail ends at the flanks.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq $part_max_layer} {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    odb::dbBox_create $pin {*}$shape
  }
  $pin setPlacementStatus FIRM
}

# check
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_grid
