# placed design and layout settings against the floorplan and scan targets

source [file join [file dirname [info script]] common.tcl]

set targets {
  ics_canceller {
    utilization 58.0
    max_placed_utilization 70.0
    top_routing_layer Metal4
    strap_layers {TopMetal1}
    supply_pin_layer TopMetal1
    pin_sides {
      top    {clk_mac clk_bb clk_ring rst_mac_n rst_bb_n rst_ring_n rst_ring_bb_n frame_start
              ref_parity* ref_a_data* rx_data* rx_valid res_data* res_valid
              ring_apply ring_capture ring_shift ring_update}
      bottom {ref_b_data* fwd_data* fwd_valid scan_en test_mode scan_in* scan_out*}
      left   {ring_in*}
      right  {ring_out*}
    }
  }
  ics_top_sp {
    top_routing_layer Metal5
    strap_layers {TopMetal1 TopMetal2}
    supply_pin_layer TopMetal2
    sram_strap_layer Metal5
    partitions 4
    channel 30.0
    srams 8
    sram_a_orient R0
    sram_b_orient MX
    min_halo 5.0
    max_channel_utilization 70.0
    channels_reach_core_edge 1
    pin_sides {
      top    {clk_mac clk_ring clk_test rst_n rst_ring_n ring_in* ring_capture ring_shift ring_update ring_out*}
      left   {adc* clk_adc}
      right  {dac* clk_dac}
      bottom {scan_en test_mode scan_in* scan_out*}
    }
  }
  ics_top {
    top_routing_layer Metal5
    strap_layers {TopMetal1 TopMetal2}
    supply_pin_layer TopMetal2
    sram_strap_layer Metal5
    partitions 4
    channel 30.0
    srams 8
    sram_a_orient R0
    sram_b_orient MX
    min_halo 5.0
    max_channel_utilization 70.0
    pin_sides {
      top    {clk_mac clk_ring clk_test rst_n rst_ring_n ring_in* ring_capture ring_shift ring_update ring_out*}
      left   {adc* clk_adc}
      right  {dac* clk_dac}
      bottom {scan_en test_mode scan_in* scan_out*}
    }
  }
}
set target [dict get $targets $level]

set passed 0
set failed 0
proc judge {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc cell_area {block} {
  global dbu
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Standard-cell area of a DEF's components, read as text so that a second design needs no session of its own.
proc def_cell_area {path} {
  set area 0.0
  set inside 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "unknown master $master_name in $path"
      }
      if {![$master isBlock]} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
    }
  }
  close $file
  return $area
}

proc port_edge {bterm} {
  global die
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] == [$die yMax]} { lappend edges top }
      if {[$box yMin] == [$die yMin]} { lappend edges bottom }
      if {[$box xMin] == [$die xMin]} { lappend edges left }
      if {[$box xMax] == [$die xMax]} { lappend edges right }
    }
  }
  return [lsort -unique $edges]
}

proc pin_layers {bterm} {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Follows a net back through buffers and inverter pairs to the port that drives it.
proc driving_port {net} {
  set inversions 0
  # Repair strings long scan enable nets into trees about 50 buffers deep.
  for {set step 0} {$step < 200} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      if {$inversions % 2 == 1} {
        return ""
      }
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master_name]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master_name]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

if {[catch {
  read_lefs
  read_def $::env(LAYOUT_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + [microns [[$inst getBBox] getDX]] * [microns [[$inst getBBox] getDY]]}]
    }
  }

  # utilization
  if {[dict exists $target utilization]} {
    set goal [dict get $target utilization]
    judge utilization_setting [expr {$core_utilization == $goal}] "settings $core_utilization%, target $goal%"
    set floorplan_utilization [expr {100.0 * [def_cell_area $results/floorplan.def] / $core_area}]
    judge utilization [expr {abs($floorplan_utilization - $goal) <= 1.0}] \
      [format "%.1f%% of the core at the floorplan, target %.1f%%" $floorplan_utilization $goal]
    set placed_utilization [expr {100.0 * [cell_area $block] / $core_area}]
    set ceiling [dict get $target max_placed_utilization]
    judge placed_utilization [expr {$placed_utilization <= $ceiling}] \
      [format "%.1f%% of the core after placement, at most %.1f%%" $placed_utilization $ceiling]
  }

  # pin sides
  set misplaced {}
  set unmatched {}
  set seen {}
  foreach {side patterns} [dict get $target pin_sides] {
    foreach pattern $patterns {
      set found 0
      foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {![string match $pattern [$bterm getName]]} continue
        incr found
        lappend seen [$bterm getName]
        if {[port_edge $bterm] ne $side} {
          lappend misplaced "[$bterm getName] on [port_edge $bterm], not $side"
        }
      }
      if {$found == 0} {
        lappend unmatched $pattern
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $seen [$bterm getName]] < 0} {
      lappend misplaced "[$bterm getName] has no side in the port table"
    }
  }
  judge pin_sides [expr {[llength $misplaced] == 0 && [llength $unmatched] == 0}] \
    "[llength $seen] ports checked; [join [concat [lrange $misplaced 0 9] $unmatched] {; }]"

  # routing layers
  set top_layer [dict get $target top_routing_layer]
  judge routing_setting [expr {$max_routing_layer eq $top_layer}] "settings up to $max_routing_layer, target $top_layer"
  set top_level [[[ord::get_db] getTech] findLayer $top_layer]
  set high_pins {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach layer [pin_layers $bterm] {
      if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > [$top_level getRoutingLevel]} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
  judge pin_layers [expr {[llength $high_pins] == 0}] "signal pins up to $top_layer; [join [lrange $high_pins 0 9] {; }]"

  # power grid layers and supply pins; the pads of via stacks are not straps
  set strap_layers {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no supply net $net_name"
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > 10 * $dbu} {
          lappend strap_layers [[$wire getTechLayer] getName]
        }
      }
    }
    set layers [pin_layers [$block findBTerm $net_name]]
    set pin_goal [dict get $target supply_pin_layer]
    judge supply_pins_$net_name [expr {$layers eq $pin_goal}] "$net_name pins on [join $layers], target $pin_goal"
  }
  set strap_layers [lsort -unique $strap_layers]
  set strap_goal [lsort [concat Metal1 [dict get $target strap_layers] [expr {[dict exists $target sram_strap_layer] ? [dict get $target sram_strap_layer] : ""}]]]
  judge strap_layers [expr {$strap_layers eq $strap_goal}] "grid on [join $strap_layers], target [join $strap_goal]"

  if {$is_top} {
    set partitions {}
    set srams {}
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {$name eq $partition_master} { lappend partitions $inst }
      if {$name eq $sram_master} { lappend srams $inst }
    }
    judge partitions [expr {[llength $partitions] == [dict get $target partitions]}] "[llength $partitions] placed"
    judge srams [expr {[llength $srams] == [dict get $target srams]}] "[llength $srams] placed"

    # partitions in a row, west to east, channel apart
    set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
    set gaps {}
    set order {}
    for {set index 0} {$index < [llength $partitions]} {incr index} {
      set inst [lindex $partitions $index]
      lappend order [$inst getName]
      if {$index > 0} {
        lappend gaps [microns [expr {[[$inst getBBox] xMin] - [[[lindex $partitions [expr {$index - 1}]] getBBox] xMax]}]]
      }
    }
    set channel [dict get $target channel]
    set ok_gaps 1
    foreach gap $gaps {
      if {abs($gap - $channel) > 0.5} { set ok_gaps 0 }
    }
    judge partition_channels $ok_gaps "gaps [join $gaps {, }] um, target $channel"
    judge partition_order [expr {$order eq {u_canceller0 u_canceller1 u_canceller2 u_canceller3}}] "west to east: [join $order]"

    # SRAM rows and orientation
    set wrong {}
    foreach inst $srams {
      set box [$inst getBBox]
      set name [$inst getName]
      if {[regexp $sram_a_pattern $name]} {
        if {[$inst getOrient] ne [dict get $target sram_a_orient] || [$box yMax] != [$core yMax]} {
          lappend wrong "$name [$inst getOrient] top at [microns [$box yMax]]"
        }
      } elseif {[regexp $sram_b_pattern $name]} {
        if {[$inst getOrient] ne [dict get $target sram_b_orient] || [$box yMin] != [$core yMin]} {
          lappend wrong "$name [$inst getOrient] bottom at [microns [$box yMin]]"
        }
      } else {
        lappend wrong "$name in neither row"
      }
    }
    judge sram_rows [expr {[llength $wrong] == 0}] "A row R0 on the north core edge, B row MX on the south; [join $wrong {; }]"

    # Metal5 over every SRAM
    set bare {}
    foreach inst $srams {
      set box [$inst getBBox]
      set straps 0
      foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
          foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq [dict get $target sram_strap_layer]
                && [overlaps $box [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]} {
              incr straps
            }
          }
        }
      }
      if {$straps < 4} { lappend bare "[$inst getName] $straps" }
    }
    judge sram_straps [expr {[llength $bare] == 0}] "Metal5 straps over every SRAM; [join $bare {; }]"

    # keep-outs around SRAMs and partitions
    set halo [dict get $target min_halo]
    set intruders {}
    foreach macro [concat $srams $partitions] {
      set box [$macro getBBox]
      set margin [expr {round($halo * $dbu)}]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[overlaps [$inst getBBox] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
               [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]} {
          lappend intruders "[$inst getName] at [$macro getName]"
        }
      }
    }
    judge keep_outs [expr {[llength $intruders] == 0}] "no cell within $halo um of a macro; [join [lrange $intruders 0 4] {; }]"

    # clk_mac at mid-width
    set box [lindex [[lindex [[$block findBTerm $centre_pin] getBPins] 0] getBoxes] 0]
    set offset [expr {abs([microns [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]])}]
    judge centre_pin [expr {$offset <= 25.0}] [format "%s %.1f um from mid-width" $centre_pin $offset]

    # channels between the SRAM rows and the partitions, by the cells whose centre lies in them
    set partition_low [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
    set partition_high [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
    set sram_low [tcl::mathfunc::min {*}[lmap inst $srams {expr {[regexp $sram_a_pattern [$inst getName]] ? [[$inst getBBox] yMin] : [$core yMax]}}]]
    set sram_high [tcl::mathfunc::max {*}[lmap inst $srams {expr {[regexp $sram_b_pattern [$inst getName]] ? [[$inst getBBox] yMax] : [$core yMin]}}]]
    # Where the SRAMs leave rows beside them, those rows belong to the channels.
    if {[dict exists $target channels_reach_core_edge]} {
      set sram_low [$core yMax]
      set sram_high [$core yMin]
    }
    set bands [list north $partition_high $sram_low south $sram_high $partition_low]
    foreach {name low high} $bands {
      set area 0.0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$centre >= $low && $centre < $high} {
          set area [expr {$area + [microns [$box getDX]] * [microns [$box getDY]]}]
        }
      }
      set row_area 0.0
      foreach row [$block getRows] {
        set box [$row getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$centre >= $low && $centre < $high} {
          set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
        }
      }
      set percent [expr {100.0 * $area / $row_area}]
      set ceiling [dict get $target max_channel_utilization]
      judge ${name}_channel [expr {$percent <= $ceiling}] \
        [format "%.0f um high, cells %.0f of %.0f um2 of rows, %.1f%%, at most %.1f%%" [microns [expr {$high - $low}]] $area $row_area $percent $ceiling]
    }
  }

  # constraints: every endpoint timed, every SDC object found
  set report [open $results/place_global.gates.rpt]
  set gates [read $report]
  close $report
  set gaps [regexp -all -inline -line {^FAULT constraints:.*$} $gates]
  judge constraints_complete [expr {[llength $gaps] == 0 && [regexp -line {^[0-9]+ faults$} $gates]}] \
    "setup check at global placement; [join [lrange $gaps 0 4] {; }]"
  set log [open $results/place_global.log]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing).*$} [read $log]]
  close $log
  judge constraints_matched [expr {[llength $unmatched] == 0}] "SDC objects found; [join [lrange $unmatched 0 4] {; }]"

  # scan flops
  set plain {}
  set unjoined {}
  set scan_count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master_name] && ![scan_excluded [$inst getName]] \
        && ![string match $spare_name_pattern [$inst getName]]} {
      lappend plain [$inst getName]
    }
    if {[lsearch -exact [dict values $scan_twins] $master_name] >= 0} {
      incr scan_count
      set net [[$inst findITerm SCE] getNet]
      if {$net eq "NULL" || [driving_port $net] ne $scan_enable_port} {
        lappend unjoined [$inst getName]
      }
    }
  }
  judge scan_flops [expr {[llength $plain] == 0 && $scan_count > 0}] \
    "$scan_count scan flops; plain: [join [lrange $plain 0 4] {, }]"
  judge scan_enable [expr {[llength $unjoined] == 0}] \
    "scan enable from $scan_enable_port; not joined: [join [lrange $unjoined 0 4] {, }]"

  # scan chains, once stitched
  if {[file tail $::env(LAYOUT_DEF)] eq "place_global.def"} {
    puts "SKIP scan chains: [file tail $::env(LAYOUT_DEF)] is placed before stitching, so chains, balance and lockup latches were not checked"
  } else {
    set report [open $results/scan_stitch.chains]
    set chains {}
    set reported_latches -1
    foreach line [split [read $report] \n] {
      if {[regexp {^chain (\d+) \S+ \S+ flops (\d+) } $line -> index flops]} {
        dict set chains $index $flops
      } elseif {[regexp {^lockup latches (\d+)$} $line -> count]} {
        set reported_latches $count
      }
    }
    close $report
    set ports 0
    foreach bterm [$block getBTerms] {
      if {[string match {scan_in\[*\]} [$bterm getName]]} {
        incr ports
      }
    }
    judge scan_chains [expr {[dict size $chains] == $ports && $ports > 0}] "[dict size $chains] chains stitched, $ports scan_in ports"
    set lengths [expr {[dict size $chains] > 0 ? [dict values $chains] : 0}]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
    judge scan_balance [expr {$spread <= 10.0}] [format "%d to %d registers a chain, %.1f%% apart, at most 10%%" $shortest $longest $spread]

    # stitched registers and lockup latches in the placed design
    set unstitched {}
    set latches 0
    set loose_latches {}
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      if {[lsearch -exact [dict values $scan_twins] $master_name] >= 0} {
        if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
          lappend unstitched [$inst getName]
        }
      } elseif {$master_name in {sg13g2_dllrq_1 sg13g2_dlhrq_1}} {
        incr latches
        set reset [[$inst findITerm RESET_B] getNet]
        set tied 0
        if {$reset ne "NULL"} {
          foreach iterm [$reset getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
              set tied 1
            }
          }
        }
        set gate [$inst findITerm [expr {$master_name eq "sg13g2_dllrq_1" ? "GATE_N" : "GATE"}]]
        if {!$tied || [$gate getNet] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} {
          lappend loose_latches [$inst getName]
        }
      }
    }
    judge scan_stitched [expr {[llength $unstitched] == 0}] "scan input on the own output: [join [lrange $unstitched 0 4] {, }]"
    judge scan_lockups [expr {$latches == $reported_latches && [llength $loose_latches] == 0}] \
      "$latches lockup latches placed, $reported_latches stitched; reset not tied high or pins open: [join [lrange $loose_latches 0 4] {, }]"
  }
} message]} {
  puts "FAIL check: $message"
  incr failed
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
