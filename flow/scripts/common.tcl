# level settings, libraries and stage databases

set level $::env(LAYOUT_LEVEL)
set results [file normalize $::env(LAYOUT_DIR)]
set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir $level settings.tcl]
# every level but the partition is a top: the base and its single-port configuration
set is_top [expr {$level ne "ics_canceller"}]
set sdc_file $::env(LAYOUT_SDC)
set stage_start [clock milliseconds]

# The router's own commands come from the tools' hook file.
if {![info exists ::env(LAYOUT_HOOKS)] || ![file readable $::env(LAYOUT_HOOKS)]} {
  error "LAYOUT_HOOKS names no readable hook file: include tools/tools.mk"
}
source $::env(LAYOUT_HOOKS)

set sram_views [expr {$is_top ? [list $sram_master] : {}}]
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
# spare cells, about 1% of a level's cells, in groups that one tie cell holds
set spare_fraction 0.01
set spare_group {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_dfrbpq_1}
set spare_tie_cell sg13g2_tielo
set spare_name_pattern {spare[0-9]*}
set spare_flop_pattern sg13g2_dfrbpq_*
set spare_pins {
  sg13g2_tielo    {L_LO}
  sg13g2_nand2_1  {A B}
  sg13g2_nor2_1   {A B}
  sg13g2_inv_2    {A}
  sg13g2_dfrbpq_1 {D CLK RESET_B}
}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The platform's technology LEF, not the kit's, because sign-off reads the
# layout with it and the kit's names its via rules differently.
proc read_lefs {} {
  global kit sram_views is_top results platform
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  if {$is_top} {
    foreach view $sram_views {
      read_lef $kit/sg13g2_sram/lef/$view.lef
    }
    read_lef $::env(LAYOUT_PARTITION_DIR)/ics_canceller.lef
  }
}

# Liberty corners of the cells and of the SRAM, by the flow's short names
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc corner_libraries {corner} {
  global kit sram_views is_top corner_views
  lassign [dict get $corner_views $corner] cell_corner sram_corner
  set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cell_corner}.lib]
  if {$is_top} {
    foreach view $sram_views {
      lappend files $kit/sg13g2_sram/lib/${view}_${sram_corner}.lib
    }
    lappend files $::env(LAYOUT_PARTITION_DIR)/ics_canceller_${corner}.lib
  }
  return $files
}

# One corner reads plainly; several are defined first and each library is read into its own.
proc read_libraries {{corners slow}} {
  global dont_use_cells
  set scene {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set scene [list -corner $corner]
    }
    foreach file [corner_libraries $corner] {
      read_liberty {*}$scene $file
    }
  }
  set_dont_use $dont_use_cells
}

# The test modes beside the functional one, timed at the same corners. Each
# mode's constraints are read again once it has scenes, because the port
# budgets take the tree's arrival from them.
set test_modes {shift LAYOUT_SHIFT_SDC capture LAYOUT_CAPTURE_SDC}

proc add_test_modes {corners} {
  global sdc_file test_modes
  read_sdc -mode func $sdc_file
  foreach {name variable} $test_modes {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
      error "$variable names no readable constraints for the $name mode"
    }
    set sdc $::env($variable)
    read_sdc -mode $name $sdc
    foreach corner $corners {
      define_scene ${name}_$corner -mode $name -liberty [corner_libraries $corner]
    }
    read_sdc -mode $name $sdc
  }
  set_mode func
  # The new scenes take the platform's wire settings, so the slow corner's
  # scale is set again.
  scale_slow_wire_capacitance
  return [concat func [dict keys $test_modes]]
}

# Reads the SDC and keeps its messages, so that a stage can refuse names that match nothing.
proc read_constraints {path} {
  tee -variable ::sdc_messages -quiet [list read_sdc $path]
  puts -nonewline $::sdc_messages
}

# The top brings each partition's clock pins within windows of its clk_mac
# pin, one set a mode, so the partition's own repairs time a source latency on
# each pin at both ends of its window. Sign-off and the timing views read the
# constraints without it. A session of one mode has the functional windows.
proc apply_pin_window {{modes {}}} {
  global clock_pin_windows
  if {![info exists clock_pin_windows]} {
    return
  }
  foreach mode [expr {[llength $modes] ? $modes : [list {}]}] {
    if {$mode ne {}} {
      set_mode $mode
    }
    set windows [dict get $clock_pin_windows [expr {$mode eq {} ? "func" : $mode}]]
    foreach {port early late} $windows {
      set_clock_latency -source -early $early [get_ports $port]
      set_clock_latency -source -late $late [get_ports $port]
      puts [format "clock pin window: %s %+.3f to %+.3f ns%s" $port $early $late \
        [expr {$mode ne {} ? " in $mode" : ""}]]
    }
  }
  if {[llength $modes]} {
    set_mode [lindex $modes 0]
  }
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

# Cut resistance of each via layer in the technology LEF, ohms a cut.
proc lef_cut_resistance {path} {
  set found {}
  set layer {}
  set cut 0
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne {} && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne {} && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer {}
    }
  }
  close $file
  if {[dict size $found] == 0} {
    error "no cut resistance found in $path"
  }
  return $found
}

# The platform's RC settings store a tenth of the LEF's cut resistance, for
# its placement estimates. Extraction and the global routes' estimates read
# the database, and so timed a routed clock branch of seven levels 0.16 ns
# earlier than sign-off, which takes the LEF's. The LEF's values go back
# after the settings.
proc load_stage {name {corners slow}} {
  global results sdc_file platform
  read_libraries $corners
  read_db $results/$name.odb
  read_constraints $sdc_file
  source $platform/setRC.tcl
  set tech [ord::get_db_tech]
  dict for {layer ohms} [lef_cut_resistance $platform/lef/sg13g2_tech.lef] {
    set found [$tech findLayer $layer]
    if {$found eq "NULL"} {
      error "via layer $layer of the LEF is not in the database"
    }
    $found setResistance $ohms
  }
  scale_slow_wire_capacitance
}

# Sign-off times the slow corner with more wire capacitance than the
# platform's estimates and the extraction rules give (slow_capacitance_scale
# in a level's settings). The estimates of every slow scene take the same
# factor, so that repairs see the port budgets and paths as sign-off does.
proc slow_scenes {} {
  set found {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {$name eq "slow" || [string match *_slow $name]} {
      lappend found $name
    }
  }
  return $found
}

proc scale_slow_wire_capacitance {} {
  global slow_capacitance_scale platform
  if {![info exists slow_capacitance_scale] || [llength [slow_scenes]] == 0} {
    return
  }
  set file [open $platform/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  set settings {}
  foreach line $lines {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer ohms farads]} {
      lappend settings [list set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $slow_capacitance_scale}]]
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind ohms farads]} {
      lappend settings [list set_wire_rc $kind -resistance $ohms -capacitance [expr {$farads * $slow_capacitance_scale}]]
    }
  }
  if {[llength $settings] == 0} {
    error "no wire capacitance found in $platform/setRC.tcl to scale"
  }
  foreach scene [slow_scenes] {
    foreach setting $settings {
      {*}$setting -corner $scene
    }
  }
  puts "wire capacitance scaled by $slow_capacitance_scale in [join [slow_scenes] {, }]"
}

# Extracted wires for timing: every slow scene reads the extraction scaled as
# above, the other scenes the extraction as it is.
proc read_extracted_wires {spef_path} {
  global slow_capacitance_scale
  if {![info exists slow_capacitance_scale] || [llength [slow_scenes]] == 0} {
    read_spef $spef_path
    return
  }
  set file [open $spef_path]
  set text [read $file]
  close $file
  if {![regsub -line {^\*C_UNIT 1 PF} $text "*C_UNIT $slow_capacitance_scale PF" text]} {
    error "$spef_path has no *C_UNIT 1 PF line to scale"
  }
  set scaled [file rootname $spef_path].slow.spef
  set file [open $scaled w]
  puts -nonewline $file $text
  close $file
  set slow [slow_scenes]
  foreach scene [sta::scenes] {
    set name [$scene name]
    read_spef -corner $name [expr {$name in $slow ? $scaled : $spef_path}]
  }
}

# The budget helper picks each port's reference register from the clock
# arrivals that it sees when the constraints are read. A stage reads them
# again once its wires are estimated or extracted, so that the pick sees the
# wires too.
proc reread_constraints {modes} {
  global sdc_file test_modes
  foreach mode $modes {
    if {$mode eq "func"} {
      read_sdc -mode func $sdc_file
    } else {
      read_sdc -mode $mode $::env([dict get $test_modes $mode])
    }
  }
  set_mode [lindex $modes 0]
  set_propagated_clock [all_clocks]
  apply_pin_window $modes
  scale_slow_wire_capacitance
}

proc save_stage {name} {
  global results stage_start
  write_db $results/$name.odb
  write_def $results/$name.def
  write_verilog $results/$name.v
  set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
  puts [format "stage %s: %.1f s" $name $seconds]
  report_design_area
}

# A level with room lets setup repair spend more area for time than the
# router's default price, at which the top's repairs stopped short of their
# margins on the scan_in links.
proc repair_area_price {} {
  if {[info exists ::repair_area_per_period]} {
    layout_repair_area_per_period $::repair_area_per_period
  }
}
