# die outline, channels between the partitions and partition utilization, from the newest DEF of each level

# "About twice as wide as tall" is read as within 10% of two.
set aspect_low 1.8
set aspect_high 2.2
set channel_limit 30.0
set partition_master ics_canceller
set partition_count 4
set level [expr {[info exists ::env(OUTLINE_LEVEL)] && $::env(OUTLINE_LEVEL) ne "" ? $::env(OUTLINE_LEVEL) : "ics_top"}]

proc fail {message} {
  puts "FAIL outline-check $::level: $message"
  exit 1
}

foreach name {OUTLINE_TOP_DEF OUTLINE_PARTITION_DEF OUTLINE_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# The single-port top is also held to the base's width, its own die area
# goal and the height that its own settings give.
set derived [expr {$level ne "ics_top"}]
set derived_inputs {}
if {$derived} {
  foreach name {OUTLINE_SETTINGS OUTLINE_LIMITS OUTLINE_BASE_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set for $level"
    }
    lappend derived_inputs $::env($name)
  }
}
foreach path [concat $::env(OUTLINE_LEFS) $::env(OUTLINE_TOP_DEF) $::env(OUTLINE_PARTITION_DEF) $derived_inputs] {
  if {![file readable $path]} {
    fail "missing $path"
  }
}

set missed 0
proc judge {ok line} {
  global missed
  if {$ok} {
    puts "PASS $line"
  } else {
    incr missed
    puts "FAIL $line"
  }
}

foreach lef $::env(OUTLINE_LEFS) {
  read_lef $lef
}

# Standard-cell area and row area of a DEF, read as text so that the top can
# be loaded as the design. Fill and decap cells are left out of the area.
proc def_utilization {path} {
  set db [ord::get_db]
  set dbu ""
  set cell_area 0.0
  set row_area 0.0
  set component_count 0
  set inside 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
    if {[regexp {^ROW \S+ (\S+) \S+ \S+ \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> site_name columns rows step_x step_y]} {
      set site ""
      foreach library [$db getLibs] {
        set found [$library findSite $site_name]
        if {$found ne "NULL"} { set site $found }
      }
      if {$site eq ""} {
        error "unknown site $site_name in $path"
      }
      set row_area [expr {$row_area + double($columns) * $rows * [$site getWidth] * [$site getHeight]}]
      continue
    }
    if {[regexp {^COMPONENTS } $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "unknown master $master_name in $path"
      }
      incr component_count
      if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)_} $master_name]} continue
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  close $file
  if {$dbu eq "" || $row_area == 0.0 || $component_count == 0} {
    error "no units, rows or components in $path"
  }
  return [list [expr {100.0 * $cell_area / $row_area}] [expr {$row_area / $dbu / $dbu}]]
}

# die size of a DEF, read from its header
proc def_die {path} {
  set file [open $path]
  set die {}
  while {[gets $file line] >= 0} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
      set die [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
      break
    }
  }
  close $file
  if {![llength $die]} {
    error "no UNITS and rectangular DIEAREA in $path"
  }
  return $die
}

# The max of one goal in a limits file, whose goals are [[goal]] tables of a
# figure and its bounds.
proc limit_max {path figure} {
  set file [open $path]
  set current ""
  set found {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*\[\[} $line]} {
      set current ""
    } elseif {[regexp {^\s*figure\s*=\s*"([^"]+)"} $line -> name]} {
      set current $name
    } elseif {$current eq $figure && [regexp {^\s*max\s*=\s*([-0-9.eE+]+)\s*(#.*)?$} $line -> value]} {
      lappend found $value
    }
  }
  close $file
  if {[llength $found] != 1} {
    error "[llength $found] max values of $figure in $path, not 1"
  }
  return [lindex $found 0]
}

if {[catch {
  # partition utilization of the newest layout
  lassign [def_utilization $::env(OUTLINE_PARTITION_DEF)] percent core
  puts [format "note: partition %.1f%% of %.0f um2 of rows in %s, fill and decap left out; the 58%% sizing is judged at the floorplan by check-floorplan" \
    $percent $core $::env(OUTLINE_PARTITION_DEF)]

  # die outline
  read_def $::env(OUTLINE_TOP_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set aspect [expr {$width / $height}]
  judge [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
    [format "die %.2f by %.2f um, width %.2f times the height, %.1f to %.1f" $width $height $aspect $aspect_low $aspect_high]

  # channels between neighbouring partitions, west to east
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] != $partition_count} {
    error "[llength $partitions] partitions in $::env(OUTLINE_TOP_DEF), not $partition_count"
  }
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    set west [[lindex $partitions [expr {$index - 1}]] getBBox]
    set east [[lindex $partitions $index] getBBox]
    set gap [expr {double([$east xMin] - [$west xMax]) / $dbu}]
    set overlap [expr {min([$west yMax], [$east yMax]) - max([$west yMin], [$east yMin])}]
    set names "[[lindex $partitions [expr {$index - 1}]] getName] to [[lindex $partitions $index] getName]"
    judge [expr {$overlap > 0 && $gap > 0.0 && $gap <= $channel_limit}] \
      [format "channel %s %.2f um, at most %.1f" $names $gap $channel_limit]
  }

  if {$derived} {
    # width of the base's die
    set base_width [lindex [def_die $::env(OUTLINE_BASE_DEF)] 0]
    judge [expr {abs($width - $base_width) < 0.001}] \
      [format "width %.2f um, the base's %.2f um in %s" $width $base_width $::env(OUTLINE_BASE_DEF)]

    # die area goal
    set area_limit [limit_max $::env(OUTLINE_LIMITS) die_area_um2]
    set area [expr {$width * $height}]
    judge [expr {$area <= $area_limit}] [format "area %.0f um2, at most %.0f (die_area_um2 in %s)" \
      $area $area_limit $::env(OUTLINE_LIMITS)]

    # height from the level's settings, as the floorplan builds it
    source $::env(OUTLINE_SETTINGS)
    set site_height 3.78
    set partition_view [[ord::get_db] findMaster $partition_master]
    set sram_view [[ord::get_db] findMaster $sram_master]
    if {$partition_view eq "NULL" || $sram_view eq "NULL"} {
      error "no LEF view of $partition_master or $sram_master"
    }
    set partition_height [expr {double([$partition_view getHeight]) / $dbu}]
    set sram_height [expr {double([$sram_view getHeight]) / $dbu}]
    set core_height [expr {ceil((2 * $sram_height + $north_channel + $south_channel + $partition_height) / $site_height) * $site_height}]
    set margin [expr {ceil($core_margin / $site_height) * $site_height}]
    set expected [expr {$core_height + 2 * $margin}]
    judge [expr {abs($height - $expected) < 0.01}] \
      [format "height %.2f um, settings %.2f: SRAM rows 2 x %.2f um (%s), channels %.1f and %.1f um, partitions %.2f um, margins 2 x %.2f um" \
        $height $expected $sram_height $sram_master $north_channel $south_channel $partition_height $margin]

    # channel heights between the partitions and the SRAM rows
    set srams {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
      }
    }
    if {[llength $srams] != 8} {
      error "[llength $srams] SRAMs of $sram_master in $::env(OUTLINE_TOP_DEF), not 8"
    }
    set a_row [lmap inst $srams {expr {[regexp $sram_a_pattern [$inst getName]] ? [[$inst getBBox] yMin] : [continue]}}]
    set b_row [lmap inst $srams {expr {[regexp $sram_b_pattern [$inst getName]] ? [[$inst getBBox] yMax] : [continue]}}]
    if {[llength $a_row] != 4 || [llength $b_row] != 4} {
      error "[llength $a_row] SRAMs in the A row and [llength $b_row] in the B row, not 4 and 4"
    }
    set partition_top [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
    set partition_bottom [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
    # The core height is rounded up to whole rows and the partitions snapped
    # to a row, so each channel may differ from its setting by one row.
    foreach {name setting gap} [list \
        north $north_channel [expr {double([tcl::mathfunc::min {*}$a_row] - $partition_top) / $dbu}] \
        south $south_channel [expr {double($partition_bottom - [tcl::mathfunc::max {*}$b_row]) / $dbu}]] {
      judge [expr {abs($gap - $setting) <= $site_height + 0.001}] \
        [format "%s channel %.2f um between the partitions and the SRAM row, setting %.1f, within one row" $name $gap $setting]
    }
  }
} message]} {
  fail $message
}

exit [expr {$missed > 0}]
