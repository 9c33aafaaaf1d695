# scan chains stitched by location after the first global placement

source [file join [file dirname [info script]] common.tcl]

load_stage place_global
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set scan_masters [lsort -unique [dict values $scan_twins]]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set port_buffer_master [$db findMaster sg13g2_buf_2]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc scan_first_stage {name} {
  global scan_first_stages
  foreach pattern $scan_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follows a net back through buffers to the port that drives it.
proc buffered_port {net} {
  for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Clock tree of a register in shift mode: the clock multiplexer or clock port
# behind buffers, inverters and clock gates, and whether the edge is inverted.
proc clock_tree {inst} {
  global scan_clock_port
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} {
      error "clock of [$inst getName] is unconnected"
    }
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $inverted]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "clock net [$net getName] of [$inst getName] has no driver"
    }
    set cell [$driver getInst]
    switch -glob [[$cell getMaster] getName] {
      sg13g2_buf_* - sg13g2_dlygate* {
        set net [[$cell findITerm A] getNet]
      }
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set net [[$cell findITerm A] getNet]
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        set net [[$cell findITerm CLK] getNet]
      }
      sg13g2_mux2_* {
        set source [buffered_port [[$cell findITerm A1] getNet]]
        if {$source ne $scan_clock_port} {
          error "clock multiplexer [$cell getName] selects '$source' in shift, not $scan_clock_port"
        }
        return [list [$cell getName] $inverted]
      }
      default {
        error "clock of [$inst getName] passes [$cell getName] ([[$cell getMaster] getName])"
      }
    }
  }
  error "clock of [$inst getName] is deeper than 100 cells"
}

# Whether a clock gate drives the register's clock, behind buffers.
proc behind_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    switch -glob [[$cell getMaster] getName] {
      sg13g2_buf_* - sg13g2_dlygate* - sg13g2_inv_* {
        set net [[$cell findITerm A] getNet]
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        return 1
      }
      default {
        return 0
      }
    }
  }
  return 0
}

proc remove_if_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial]} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [net_loads $net] > 0} {
        return
      }
    } elseif {$net ne "NULL"} {
      lappend inputs $net
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    set driver [net_driver $net]
    if {$driver ne "" && [net_loads $net] == 0} {
      remove_if_unloaded [$driver getInst]
    }
  }
}

set added 0
proc new_cell {master name x y} {
  global block added
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr added
  return $inst
}

# A latch open while the launching register's clock pin is low, so that the
# next register, on another tree, captures on its own edge. It hangs on that
# pin's net, unless an inverter already drives the library's fanout limit
# there (the falling-edge ring registers): the tree builder leaves a net
# behind an inverter as synthesis made it, so the latch then takes the
# inverter's input with the opposite gate polarity.
set lockup_fanout_limit 8
set lockup_high_master [$db findMaster sg13g2_dlhrq_1]
set latch_count 0
proc lockup_latch {source input_net} {
  global block lockup_master lockup_high_master tie_master latch_count lockup_fanout_limit
  lassign [centre $source] x y
  set name scan_lockup_$latch_count
  set clock [[$source findITerm CLK] getNet]
  set sinks 0
  set driver {}
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$sinks >= $lockup_fanout_limit && $driver ne {} && [string match sg13g2_inv_* [[$driver getMaster] getName]]} {
    set latch [new_cell $lockup_high_master $name $x $y]
    [$latch findITerm GATE] connect [[$driver findITerm A] getNet]
    puts "scan stitch: $name opens on the input of [$driver getName], whose net has $sinks sinks"
  } else {
    set latch [new_cell $lockup_master $name $x $y]
    [$latch findITerm GATE_N] connect $clock
  }
  set tie [new_cell $tie_master ${name}_tie $x $y]
  set tie_net [odb::dbNet_create $block ${name}_reset_n]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $input_net
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  incr latch_count
  return $output
}

# Capture time of a register in half periods: the first edge of its kind after
# the previous one. Input changes just after a rising edge (time 0).
proc next_edge {time edge} {
  set time [expr {$time + 1}]
  if {($edge eq "fall") != ($time % 2 == 1)} {
    incr time
  }
  return $time
}

proc net_of_port {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan registers, their trees and edges
set registers {}
set trees {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  lassign [clock_tree $inst] tree inverted
  set edge [expr {$inverted ? "fall" : "rise"}]
  dict set registers $inst [list $tree $edge]
  dict incr trees "$tree $edge"
}
dict for {tree count} $trees {
  puts "scan stitch: tree [lindex $tree 0], [lindex $tree 1] edge, $count registers"
}

# A synchronizer's first stage is always followed by its second, so that it
# feeds nothing else and no chain ends on it.
set follower {}
dict for {inst info} $registers {
  if {![scan_first_stage [$inst getName]]} continue
  set next {}
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        lappend nets [[$cell findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D" && [dict exists $registers $cell]} {
        lappend next $cell
      }
    }
  }
  if {[llength $next] != 1} {
    error "first stage [$inst getName] feeds [llength $next] registers, not its second stage alone"
  }
  if {[dict get $registers $next] ne $info} {
    error "first stage [$inst getName] and [[lindex $next 0] getName] are on different trees"
  }
  dict set follower $inst [lindex $next 0]
}
set followers [dict values $follower]
set units {}
dict for {inst info} $registers {
  if {$inst in $followers} continue
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  lappend units [list {*}[centre $inst] $members {*}$info]
}
puts "scan stitch: [dict size $registers] registers, [dict size $follower] synchronizer pairs"

# chains and their partition chains
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr chain_count
  }
}
set partitions {}
set partition_chains {}
if {$is_top} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend partitions [$inst getName]
    }
  }
  set partitions [lsort $partitions]
  set report [open $::env(LAYOUT_PARTITION_DIR)/scan_stitch.chains]
  foreach line [split [read $report] \n] {
    if {[regexp {^chain (\d+) .* edges \{(.*)\}$} $line -> index runs]} {
      dict set partition_chains $index $runs
    }
  }
  close $report
  if {$chain_count != [llength $partitions] * [dict size $partition_chains]} {
    error "$chain_count chains for [llength $partitions] partitions of [dict size $partition_chains] chains"
  }
}
if {$chain_count == 0} {
  error "no scan_in ports"
}

# West to east in equal parts, so that chains 2k and 2k + 1 lie beside partition k.
set units [lsort -integer -index 0 $units]
set register_total [dict size $registers]
set chain_units [lrepeat $chain_count {}]
set chain_index 0
set counted 0
foreach unit $units {
  while {$chain_index < $chain_count - 1 && $counted >= round(double($register_total) * ($chain_index + 1) / $chain_count)} {
    incr chain_index
  }
  lset chain_units $chain_index [concat [lindex $chain_units $chain_index] [list $unit]]
  incr counted [llength [lindex $unit 2]]
}

# Falling-edge registers lead each chain unless the level puts them last. A
# passage between opposite edges has half a period of hold margin, so only
# passages between like edges get a latch.
# Among trees of one edge the largest comes first. At a partition that is
# clk_mac, so scan_in meets the tree that the other pins' windows count from,
# and needs no hold delay for a late clk_bb pin, which would spend the port
# path's functional setup slack.
proc tree_order {a b} {
  global trees scan_falling_edge_last
  set edge_a [lindex $a 1]
  set edge_b [lindex $b 1]
  if {$edge_a ne $edge_b} {
    set first [expr {[info exists scan_falling_edge_last] && $scan_falling_edge_last ? "rise" : "fall"}]
    return [expr {$edge_a eq $first ? -1 : 1}]
  }
  set count_a [dict get $trees $a]
  set count_b [dict get $trees $b]
  if {$count_a != $count_b} {
    return [expr {$count_a > $count_b ? -1 : 1}]
  }
  return [string compare [lindex $a 0] [lindex $b 0]]
}

proc nearest_order {units x y} {
  set order {}
  while {[llength $units] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    lassign $unit x y
  }
  return $order
}

set summary {}
set order_file [open $results/scan_stitch.order w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input_port "scan_in\[$chain\]"
  set output_port "scan_out\[$chain\]"
  set net [net_of_port $input_port]
  lassign [[$block findBTerm $input_port] getFirstPinLocation] found x y
  if {!$found} {
    set x 0
    set y 0
  }

  # partition input taken off the port
  if {[llength $partitions] > 0} {
    set per [dict size $partition_chains]
    set partition [$block findInst [lindex $partitions [expr {$chain / $per}]]]
    set partition_pin [expr {$chain % $per}]
    set partition_input [$partition findITerm "scan_in\[$partition_pin\]"]
    set partition_output [$partition findITerm "scan_out\[$partition_pin\]"]
    $partition_input disconnect
  }

  set groups {}
  foreach unit [lindex $chain_units $chain] {
    dict lappend groups [lrange $unit 3 4] $unit
  }
  set tree_list [lsort -command tree_order [dict keys $groups]]

  # The largest rising-edge tree may also end the chain, with the one register
  # of it that lies nearest the scan_out port, so that scan_out leaves from
  # the tree that the other pins' windows count from.
  if {[info exists scan_largest_tree_last] && $scan_largest_tree_last} {
    set largest {}
    foreach tree $tree_list {
      if {[lindex $tree 1] eq "rise"} {
        set largest $tree
        break
      }
    }
    lassign [[$block findBTerm $output_port] getFirstPinLocation] found out_x out_y
    set members [expr {$largest ne {} ? [dict get $groups $largest] : {}}]
    if {[llength $members] > 1 && $found && [lindex $tree_list end] ne $largest} {
      set best {}
      set index 0
      foreach unit $members {
        if {[llength [lindex $unit 2]] == 1} {
          set distance [expr {abs([lindex $unit 0] - $out_x) + abs([lindex $unit 1] - $out_y)}]
          if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $index $distance]
          }
        }
        incr index
      }
      if {$best ne {}} {
        set tail [list {*}$largest end]
        dict set groups $tail [list [lindex $members [lindex $best 0]]]
        dict set groups $largest [lreplace $members [lindex $best 0] [lindex $best 0]]
        lappend tree_list $tail
      }
    }
  }
  set previous ""
  set previous_tree ""
  set time 0
  set flops 0
  set runs {}
  set chain_latches 0
  foreach group $tree_list {
    set members [dict get $groups $group]

    # In shift the first register after scan_in is a port register of
    # clk_test, and one behind a gate trails the free leaves by its branch, so
    # each chain starts on the free register nearest the port.
    if {$previous eq ""} {
      set best {}
      set index 0
      foreach unit $members {
        set free [expr {[llength [lmap inst [lindex $unit 2] {expr {[behind_gate $inst] ? $inst : [continue]}}]] == 0}]
        set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
        if {$free && ($best eq {} || $distance < [lindex $best 1])} {
          set best [list $index $distance]
        }
        incr index
      }
      if {$best eq {}} {
        error "chain $chain: no free register in its first tree [lindex $group 0]"
      }
      set head [lindex $members [lindex $best 0]]
      set ordered [list $head {*}[nearest_order [lreplace $members [lindex $best 0] [lindex $best 0]] \
        [lindex $head 0] [lindex $head 1]]]
    } else {
      set ordered [nearest_order $members $x $y]
    }
    set tree [lrange $group 0 1]
    lassign [lindex $ordered end] x y
    foreach unit $ordered {
      foreach inst [lindex $unit 2] {
        if {$previous ne "" && [lindex $previous_tree 1] eq [lindex $tree 1] && $previous_tree ne $tree} {
          set net [lockup_latch $previous $net]
          incr chain_latches
          puts $order_file "$chain lockup"
        }
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm Q] getNet]
        set previous $inst
        set previous_tree $tree
        set time [next_edge $time [lindex $tree 1]]
        incr flops
        if {[lindex $runs end-1] eq [lindex $tree 1]} {
          lset runs end [expr {[lindex $runs end] + 1}]
        } else {
          lappend runs [lindex $tree 1] 1
        }
        puts $order_file "$chain [$inst getName] [join $tree]"
      }
    }
  }

  # partition chain: always another tree, so a latch where the edges agree
  if {[llength $partitions] > 0} {
    set inner [dict get $partition_chains $partition_pin]
    if {$previous ne "" && [lindex $previous_tree 1] eq [lindex $inner 0]} {
      set net [lockup_latch $previous $net]
      incr chain_latches
      puts $order_file "$chain lockup"
    }
    $partition_input connect $net
    puts $order_file "$chain [$partition getName]/scan_in\[$partition_pin\]"
    foreach {edge count} $inner {
      for {set step 0} {$step < $count} {incr step} {
        set time [next_edge $time $edge]
      }
      incr flops $count
      if {[lindex $runs end-1] eq $edge} {
        lset runs end [expr {[lindex $runs end] + $count}]
      } else {
        lappend runs $edge $count
      }
    }
    set net [$partition_output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$partition getName]_scan_out_$partition_pin"]
      $partition_output connect $net
    }
  }

  # output port on a buffer of its own, the RTL's tie removed
  set port_net [net_of_port $output_port]
  set driver [net_driver $port_net]
  if {$driver ne ""} {
    set old [$driver getInst]
    $driver disconnect
    remove_if_unloaded $old
  }
  lassign [[$block findBTerm $output_port] getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], $x))}]
  set y [expr {max([$core yMin], min([$core yMax], $y))}]
  set buffer [new_cell $port_buffer_master scan_out_buffer_$chain $x $y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net

  set shift [expr {$time / 2}]
  lappend summary [list $chain $input_port $output_port $flops $chain_latches $shift $runs]
}
close $order_file

# scan enable tree, buffers and inverter pairs
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set frontier [list $enable_net 0]
set enable_cells 0
set enable_depth 0
set enable_sinks 0
set inverted_sinks 0
set enable_fanout 0
while {[llength $frontier] > 0} {
  set next {}
  foreach {net inverted} $frontier {
    set enable_fanout [expr {max($enable_fanout, [net_loads $net])}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master_name [[$cell getMaster] getName]
      if {[string match sg13g2_buf_* $master_name]} {
        incr enable_cells
        lappend next [[$cell findITerm X] getNet] $inverted
      } elseif {[string match sg13g2_inv_* $master_name]} {
        incr enable_cells
        lappend next [[$cell findITerm Y] getNet] [expr {!$inverted}]
      } else {
        incr enable_sinks
        incr inverted_sinks $inverted
      }
    }
  }
  if {[llength $next] > 0} {
    incr enable_depth
  }
  set frontier $next
}
if {$inverted_sinks > 0} {
  error "$inverted_sinks scan enable sinks behind an odd number of inverters"
}

# balance
set lengths [lmap item $summary {lindex $item 3}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]

set report [open $results/scan_stitch.chains w]
puts $report "# chain index, ports, registers, lockup latches, shift cycles from scan_in to scan_out, edge runs"
foreach item $summary {
  lassign $item chain input_port output_port flops latches shift runs
  puts $report "chain $chain $input_port $output_port flops $flops latches $latches shift $shift edges {$runs}"
}
puts $report [format "balance %d to %d registers, spread %.2f%%" $shortest $longest $spread]
puts $report "lockup latches $latch_count"
puts $report "scan_en cells $enable_cells depth $enable_depth sinks $enable_sinks fanout $enable_fanout"
close $report
puts "scan stitch: $chain_count chains of $shortest to $longest registers ([format %.2f $spread]%), $latch_count lockup latches, $added cells added"
puts "scan stitch: scan_en tree of $enable_cells buffers and inverters, $enable_depth levels, $enable_sinks sinks, fanout at most $enable_fanout"
if {$spread > 10.0} {
  error "scan chains differ by [format %.1f $spread]%, more than 10%"
}

estimate_parasitics -placement
repair_design

save_stage scan_stitch
