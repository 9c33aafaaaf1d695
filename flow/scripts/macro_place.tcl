# partitions, SRAM rows, halos and the clock generator region

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc slice_left {path} {
  global core_left edge_strip slice_width
  return [expr {$core_left + $edge_strip + $path * $slice_width}]
}

proc block_box {inst margin} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] - round($margin * $dbu)}] [expr {[$box yMin] - round($margin * $dbu)}] \
              [expr {[$box xMax] + round($margin * $dbu)}] [expr {[$box yMax] + round($margin * $dbu)}]]
}

# partitions, path 0 at the west
set partition_bottom [snap [expr {$core_bottom + $sram_height + $south_channel}] $row_height]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  if {![regexp "^${partition_pattern}\$" [$inst getName]]} {
    error "partition [$inst getName] does not match $partition_pattern"
  }
  regexp {([0-9]+)$} [$inst getName] -> path
  set x [expr {[slice_left $path] + floor(($slice_width - $partition_width) / 2.0 / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_bottom] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend partitions $inst
  set partition_left($path) $x
}
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}

# x range of a master's pins whose names match, from its abstract
proc pin_span {master pattern} {
  global dbu
  set low {}
  set high {}
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set left [expr {double([$box xMin]) / $dbu}]
        set right [expr {double([$box xMax]) / $dbu}]
        set low [expr {$low eq {} ? $left : min($low, $left)}]
        set high [expr {$high eq {} ? $right : max($high, $right)}]
      }
    }
  }
  if {$low eq {}} {
    error "[$master getName] has no pin matching $pattern"
  }
  return [list $low $high]
}

# x of a path's SRAM: centred in its slice, or, where the level names the
# pins, as near the middle of the slice as keeps the partition pins that take
# its words within the span of its output pins. With every SRAM at the west
# end of its slice, each path's cells sat east of it, next to the gap to the
# next partition, and the gap between partitions 1 and 2 took paths 1 and 2
# and the clock roots: global routing overflowed there (runs 050 and 051).
proc sram_left {row path} {
  global sram_pin_faces partition_left partition sram slice_width sram_width site_width
  set middle [expr {[slice_left $path] + ($slice_width - $sram_width) / 2.0}]
  if {![info exists sram_pin_faces]} {
    return [snap $middle $site_width]
  }
  lassign [dict get $sram_pin_faces $row] partition_pins sram_pins
  lassign [pin_span $partition $partition_pins] partition_low partition_high
  lassign [pin_span $sram $sram_pins] sram_low sram_high
  set low [expr {max([slice_left $path], $partition_left($path) + $partition_high - $sram_high)}]
  set high [expr {min([slice_left $path] + $slice_width - $sram_width, $partition_left($path) + $partition_low - $sram_low)}]
  if {$low > $high} {
    error [format "SRAM %s of path %d: no place in its slice where its %s span the partition's %s" $row $path $sram_pins $partition_pins]
  }
  set x [expr {floor(min(max($middle, $low), $high) / $site_width) * $site_width}]
  if {$x < $low} {
    set x [expr {ceil($low / $site_width) * $site_width}]
  }
  puts [format "SRAM %s of path %d at x %.2f (%.2f to %.2f keeps the partition's %s under its %s)" \
    $row $path $x $low $high $partition_pins $sram_pins]
  return $x
}

# SRAM A along the north core edge, pins down; SRAM B along the south edge, mirrored so its pins face up
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {[regexp $sram_a_pattern $name -> path]} {
    set x [sram_left a $path]
    set y [expr {$core_top - $sram_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $sram_a_orient -exact
  } elseif {[regexp $sram_b_pattern $name -> path]} {
    set x [sram_left b $path]
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation $sram_b_orient -exact
  } else {
    error "SRAM $name matches neither row"
  }
  $inst setPlacementStatus FIRM
  lappend srams $inst
}
if {[llength $srams] != 8} {
  error "expected eight SRAMs, found [llength $srams]"
}

# keep-outs: rows stop at the SRAM halo, and the partitions keep theirs by a blockage
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
foreach inst $partitions {
  odb::dbBlockage_create $block {*}[block_box $inst $partition_halo]
}

# The wires between the channels, the ring and the odd residuals to SRAM B pass
# through the gaps between partitions. Soft blockages keep the placer's cells
# out of them, which crowded their mouths, and still let repair put buffers there.
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
for {set index 1} {$index < [llength $partitions]} {incr index} {
  set west [[lindex $partitions [expr {$index - 1}]] getBBox]
  set east [[lindex $partitions $index] getBBox]
  set gap [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$east yMax]]
  $gap setSoft
}

# clock generator under the clk_mac port
set sram_row_bottom [expr {$core_top - $sram_height - $sram_halo}]
lassign $clock_generator_size generator_width generator_height
set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set generator_box [list [expr {round(($die_centre - $generator_width / 2.0) * $dbu)}] \
                        [expr {round(($sram_row_bottom - $generator_height) * $dbu)}] \
                        [expr {round(($die_centre + $generator_width / 2.0) * $dbu)}] \
                        [expr {round($sram_row_bottom * $dbu)}]]
set region [odb::dbRegion_create $block clock_generator]
odb::dbBox_create $region {*}$generator_box
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region clock_generator]
set generator_cells 0
foreach inst [$block getInsts] {
  if {[string match $clock_generator_pattern [$inst getName]]} {
    $group addInst $inst
    incr generator_cells
  }
}
puts "clock generator region: $generator_cells cells"

# Converter interfaces in the edge strips. Left to the placer, each path's
# interface sat in its own slice, up to 2 mm from its ports.
set core_right [expr {double([$core xMax]) / $dbu}]
foreach {side patterns} $edge_units {
  if {$side eq "west"} {
    set strip [list $core_left $core_bottom [expr {$core_left + $edge_strip}] $core_top]
  } else {
    set strip [list [expr {$core_right - $edge_strip}] $core_bottom $core_right $core_top]
  }
  set region [odb::dbRegion_create $block ${side}_strip]
  odb::dbBox_create $region {*}[lmap value $strip {expr {round($value * $dbu)}}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${side}_strip]
  set members 0
  foreach pattern $patterns {
    set matched 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr matched
      }
    }
    if {$matched == 0} {
      error "no cell matches $pattern for the $side strip"
    }
    incr members $matched
  }
  puts "$side strip: $members cells"
}

