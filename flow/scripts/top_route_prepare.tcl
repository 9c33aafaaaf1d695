# port buffers and antenna cells, ahead of global routing

set block [ord::get_db_block]

# forwarded clocks
# Repair after the tree put a small buffer behind the forwarded clocks' own
# port buffers, which the tree's balance did not count and which made the
# ports 0.25 ns late at the slow corner, so it comes out again.
foreach {port buffer data_ports} $forwarded_clocks {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [$inst getName] ne $buffer
        && [string match $port_buffer_pattern [[$inst getMaster] getName]]} {
      puts "port $port: buffer [$inst getName] removed"
      remove_buffers [list [$inst getName]]
    }
  }
}

source [file join $flow_dir scripts port_buffers.tcl]

# load limits with margin
# A long enable net into an SRAM came out of extraction 3% over its driver's
# load limit after repair on estimated wires had passed it, so repair here
# keeps a margin on estimated wires.
estimate_parasitics -placement
repair_design -cap_margin $route_load_margin -slew_margin $route_load_margin

# antenna cells
# The partition's abstract states no antenna areas, so repair_antennas cannot
# see a long top wire into a partition input, nor a partition output driving a
# long wire into a top gate. Each such input and gate gets a diode beside it.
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
