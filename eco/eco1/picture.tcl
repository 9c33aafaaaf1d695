# Pictures of an ECO layout with the changed nets and the spares that it uses
# highlighted: the whole die, and the area around the change.
#
# Environment: ECO_LEVEL, ECO_DIR, ECO_PARTITION_LEF (top only), PLATFORM_DIR,
# PDK_ROOT.

set out [file normalize $::env(ECO_DIR)]
set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
if {$::env(ECO_LEVEL) eq "ics_top"} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
  read_lef $::env(ECO_PARTITION_LEF)
}
read_def $out/final.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set touched [split [string trim [read [open $out/patch.nets]]] \n]
set spares {}
foreach line [split [string trim [read [open $out/patch.spares]]] \n] {
  lappend spares [lindex $line 0]
}

# the changed nets' extent, for the close view
set box {}
foreach name $touched {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getBBox]
    if {$box eq {}} {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
        [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
    }
  }
}
lassign $box x0 y0 x1 y1
set margin [expr {20 * $dbu}]
set close [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - $margin) / $dbu}] \
  [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]]
set whole [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# Other wiring and the supply straps are hidden, so that the change shows
# over the cells.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
foreach name $touched {
  select -type Net -name $name -highlight 0
}
foreach name $spares {
  select -type Inst -name $name -highlight 1
}
gui::clear_selections
save_image -area $whole -width 1400 $out/final.png
save_image -area $close -width 1400 $out/final_change.png
