# die outline, channels between the partitions and partition utilization, from the newest DEF of each level

# "About twice as wide as tall" is read as within 10% of two.
set aspect_low 1.8
set aspect_high 2.2
set channel_limit 30.0
set partition_master ics_canceller
set partition_count 4

proc fail {message} {
  puts "FAIL outline-check: $message"
  exit 1
}

foreach name {OUTLINE_TOP_DEF OUTLINE_PARTITION_DEF OUTLINE_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(OUTLINE_LEFS) $::env(OUTLINE_TOP_DEF) $::env(OUTLINE_PARTITION_DEF)] {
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
} message]} {
  fail $message
}

exit [expr {$missed > 0}]
