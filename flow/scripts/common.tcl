# level settings, libraries and stage databases

set level $::env(LAYOUT_LEVEL)
set results [file normalize $::env(LAYOUT_DIR)]
set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir $level settings.tcl]
set sdc_file $::env(LAYOUT_SDC)
set stage_start [clock milliseconds]

set sram_views RM_IHPSG13_2P_512x32_c2_bm_bist
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc read_lefs {} {
  global kit sram_views level results
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  if {$level eq "ics_top"} {
    foreach view $sram_views {
      read_lef $kit/sg13g2_sram/lef/$view.lef
    }
    read_lef $::env(LAYOUT_PARTITION_DIR)/ics_canceller.lef
  }
}

proc read_libraries {} {
  global kit sram_views level dont_use_cells
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  if {$level eq "ics_top"} {
    foreach view $sram_views {
      read_liberty $kit/sg13g2_sram/lib/${view}_slow_1p08V_125C.lib
    }
    read_liberty $::env(LAYOUT_PARTITION_DIR)/ics_canceller_slow.lib
  }
  set_dont_use $dont_use_cells
}

proc scan_excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc load_stage {name} {
  global results sdc_file platform
  read_libraries
  read_db $results/$name.odb
  read_sdc $sdc_file
  source $platform/setRC.tcl
}

proc save_stage {name} {
  global results stage_start
  write_db $results/$name.odb
  write_def $results/$name.def
  set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
  puts [format "stage %s: %.1f s" $name $seconds]
  report_design_area
}
