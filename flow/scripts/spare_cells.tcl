# spare cells for a later metal-only change, spread evenly over the rows

set logic_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr logic_cells
  }
}
set spare_groups_wanted [expr {int(ceil($logic_cells * $spare_fraction / double([llength $spare_group] + 1)))}]

# free row points
# A point counts where a row lies under it and no blockage or macro halo
# covers it, so that legalizing moves a spare by a few sites only.
set row_boxes [lmap row [$block getRows] {$row getBBox}]
set keep_outs {}
foreach blockage [$block getBlockages] {
  lappend keep_outs [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keep_outs [$inst getBBox]
  }
}

proc inside {box x y} {
  expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}
}

proc free_point {x y} {
  global row_boxes keep_outs
  foreach box $keep_outs {
    if {[inside $box $x $y]} {
      return 0
    }
  }
  foreach box $row_boxes {
    if {[inside $box $x $y]} {
      return 1
    }
  }
  return 0
}

# The grid pitch shrinks until the free points number at least the groups wanted.
set core [$block getCoreArea]
set pitch [expr {sqrt(double([$core dx]) * [$core dy] / $spare_groups_wanted)}]
while {1} {
  set points {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
      if {[free_point [expr {round($x)}] [expr {round($y)}]]} {
        lappend points [list [expr {round($x)}] [expr {round($y)}]]
      }
    }
  }
  if {[llength $points] >= $spare_groups_wanted} break
  set pitch [expr {$pitch * 0.95}]
}

# groups
# Every input is held by the group's own tie cell, within the fanout limit,
# and the outputs stay open. Gates are kept from repair, flops only by their
# tied clock, since the tree builder stops on a dont_touch flop.
set db [ord::get_db]
set spare_index 0
set spare_cells 0
foreach point $points {
  lassign $point x y
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] spare${spare_index}_tie]
  set tie_net [odb::dbNet_create $block spare${spare_index}_low]
  [$tie findITerm [lindex [dict get $spare_pins $spare_tie_cell] 0]] connect $tie_net
  set members [list $tie]
  set position 0
  foreach master_name $spare_group {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare${spare_index}_$position]
    foreach pin [dict get $spare_pins $master_name] {
      [$inst findITerm $pin] connect $tie_net
    }
    lappend members $inst
    incr position
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![string match $spare_flop_pattern [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    incr spare_cells
  }
  incr spare_index
}
global_connect
puts [format "spare cells: %d groups of %d cells, %d cells for %d logic cells, %.2f um grid" $spare_index \
  [expr {[llength $spare_group] + 1}] $spare_cells $logic_cells [expr {double($pitch) / [$block getDbUnitsPerMicron]}]]
