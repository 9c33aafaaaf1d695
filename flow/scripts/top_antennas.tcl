# antenna cells beside the partitions' pins

# The partition's abstract states no antenna areas, so repair_antennas cannot
# see a long top wire into a partition input, nor a partition output driving a
# long wire into a top gate. Each such input and gate gets a diode beside it.
set block [ord::get_db_block]
set antenna_master [[ord::get_db] findMaster $antenna_cell]
set dbu [$block getDbUnitsPerMicron]
set antenna_offset [expr {round(($partition_halo + 1.0) * $dbu)}]

proc place_antenna {name net x y} {
  global block antenna_master
  set inst [odb::dbInst_create $block $antenna_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set antennas 0
foreach partition [$block getInsts] {
  if {![regexp "^${partition_pattern}\$" [$partition getName]]} continue
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      # just outside the partition's halo, on the pin's edge
      lassign [$iterm getAvgXY] found x y
      set distances [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
                          [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
      switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
        0 { set y [expr {[$box yMin] - $antenna_offset - [$antenna_master getHeight]}] }
        1 { set y [expr {[$box yMax] + $antenna_offset}] }
        2 { set x [expr {[$box xMin] - $antenna_offset - [$antenna_master getWidth]}] }
        3 { set x [expr {[$box xMax] + $antenna_offset}] }
      }
      place_antenna antenna_[incr antennas] $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
        lassign [$gate getLocation] x y
        place_antenna antenna_[incr antennas] $net $x $y
      }
    }
  }
}
puts "antenna cells at partition pins: $antennas"

global_connect
detailed_placement
check_placement -verbose
