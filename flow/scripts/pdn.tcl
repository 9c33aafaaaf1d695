source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
if {$is_top} {
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "ics_canceller"} {
  # rails and TopMetal1 straps, supply pins on the straps
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
  add_pdn_connect -grid core -layers [list Metal1 $strap_layer]
} else {
  # own logic: rails and TopMetal1 straps; whole die: TopMetal2 straps with the supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer $logic_strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
  add_pdn_stripe -grid core -layer $die_strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
  add_pdn_connect -grid core -layers [list Metal1 $logic_strap_layer]
  add_pdn_connect -grid core -layers [list $logic_strap_layer $die_strap_layer]

  # SRAMs: Metal5 across their Metal4 supply pins, up to the TopMetal1 straps
  define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
  add_pdn_stripe -grid sram -layer $sram_strap_layer -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 2.0}]
  add_pdn_connect -grid sram -layers [list Metal4 $sram_strap_layer]
  add_pdn_connect -grid sram -layers [list $sram_strap_layer $logic_strap_layer]

  # partitions: their TopMetal1 pins joined from TopMetal2
  define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
  add_pdn_connect -grid partition -layers [list $logic_strap_layer $die_strap_layer]
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
