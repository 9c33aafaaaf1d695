source [file join [file dirname [info script]] common.tcl]

read_lefs
read_libraries
read_verilog $::env(LAYOUT_NETLIST)
link_design $design
read_constraints $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site CoreSite
set site_width 0.48
set row_height 3.78

# Flops are counted as the scan flops that replace them after the floorplan, so that the core holds the placed netlist at its utilization.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[dict exists $scan_twins [$master getName]] && ![scan_excluded [$inst getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "standard-cell area with scan flops %.0f um2" $cell_area]

# outline
if {$level eq "ics_canceller"} {
  set core_width [expr {sqrt($cell_area / ($core_utilization / 100.0) / $core_aspect)}]
  set core_height [expr {$core_width * $core_aspect}]
} else {
  set partition [[ord::get_db] findMaster $partition_master]
  set sram [[ord::get_db] findMaster $sram_master]
  set partition_width [expr {double([$partition getWidth]) / $dbu}]
  set partition_height [expr {double([$partition getHeight]) / $dbu}]
  set sram_width [expr {double([$sram getWidth]) / $dbu}]
  set sram_height [expr {double([$sram getHeight]) / $dbu}]
  # Slices and strips are whole sites, rounded down, so that every gap between
  # partitions comes out at most the channel width.
  set slice_width [expr {floor(($partition_width + $partition_channel) / $site_width) * $site_width}]
  if {$slice_width < $sram_width + 2 * $sram_halo} {
    error [format "slice %.2f um is narrower than the SRAM and its halos" $slice_width]
  }
  set edge_strip [expr {floor($edge_strip / $site_width) * $site_width}]
  set core_width [expr {2 * $edge_strip + 4 * $slice_width}]
  set core_height [expr {2 * $sram_height + $north_channel + $south_channel + $partition_height}]
}
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

# tracks on the cell grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

if {$is_top} {
  source [file join $flow_dir scripts macro_place.tcl]
}
source [file join $flow_dir scripts io_pins.tcl]
source [file join $flow_dir scripts scan_swap.tcl]

save_stage floorplan
