source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts clock_report.tcl]

set ::clock_tree_built 1
load_stage route_detail $timing_corners
layout_extraction_rules $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]

# Test modes too, because routing moves the hold of the paths between clock
# trees that only shift and capture time.
set modes [add_test_modes $timing_corners]
set_propagated_clock [all_clocks]
apply_pin_window $modes
set scenes [lmap scene [sta::scenes] {$scene name}]
set block [ord::get_db_block]

# timing on the extracted wires
proc extract_for_timing {} {
  global platform results
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/eco.spef
  read_extracted_wires $results/eco.spef
}
extract_for_timing

# The port budgets' reference registers are picked again on the extracted
# wires, and the wires read again, since loads set after them are not timed
# until then.
reread_constraints $modes
read_extracted_wires $results/eco.spef
report_slack_figures eco_before $scenes

proc worst_slack {delay} {
  global scenes
  set worst {}
  foreach corner $scenes {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return [expr {$worst eq {} ? 1e9 : $worst}]
}

# Pins and places of every net, so that only the nets that the repair touched
# lose their wires.
proc net_signatures {} {
  global block
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getOrigin] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# A run may ask for more hold margin than the level's settings, to exercise the stage.
if {[info exists ::env(LAYOUT_ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(LAYOUT_ECO_HOLD_MARGIN)
}

# SRAM clock pins
# The tree's lead of the SRAM clocks is set on placement estimates, and the
# tree ends every SRAM clock pin in buffers that drive nothing else, so a read
# clock can lag its registers instead (three such buffers put 0.39 ns ahead of
# one). It is mended here on the extracted wires by moving the clock pin up its
# own tree, to the output net of a buffer above it. Buffers left with no load
# on the way are taken out.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Nets above a clock pin, nearest first, each with its driver's output pin,
# through buffers only.
proc nets_above {iterm} {
  set nets {}
  set net [$iterm getNet]
  for {set level 0} {$level < 8} {incr level} {
    set driver [net_driver $net]
    if {$driver eq {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    set above [net_driver $net]
    if {$above eq {}} break
    foreach term [$above getITerms] {
      if {[$term getNet] eq $net} {
        lappend nets [list $net "[$above getName]/[[$term getMTerm] getName]"]
        break
      }
    }
  }
  return $nets
}

proc move_clock_pin {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  set taken {}
  while {$old ne "NULL" && $old ne $net && [llength [$old getITerms]] == 1} {
    set driver [net_driver $old]
    if {$driver eq {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set next [[$driver findITerm A] getNet]
    lappend taken [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
  return $taken
}

# An SRAM clock pin whose paths miss the stage's setup margin moves up until
# it leads the earliest register that it launches to by its lead, at the slow
# corner, but not to a net earlier than the clock's latest register less the
# skew that the pin may add (the specification's 0.8 ns, less 0.05 ns for the
# wires). Other pins stay, since every lead widens the clock's skew.
set sram_clock_skew 0.75

proc sram_clock_moves {margin} {
  global block is_top sram_master sram_clock_lead sram_clock_skew
  set moves {}
  if {!$is_top} {
    return $moves
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach port [dict keys $sram_clock_lead] {
      set pin [get_pins [$inst getName]/$port]
      set paths [find_timing_paths -from $pin -path_delay max -corner slow -group_path_count 64 -endpoint_path_count 1]
      if {[llength $paths] == 0} continue
      set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      if {$slack >= $margin} continue
      set clock [get_name [get_property [lindex $paths 0] startpoint_clock]]
      set earliest {}
      foreach path $paths {
        set register [get_cells -of_objects [get_property $path endpoint]]
        set arrival [clock_arrival $clock [get_pins [get_full_name $register]/CLK] slow]
        if {$earliest eq {} || $arrival < $earliest} {
          set earliest $arrival
        }
      }
      set target [expr {$earliest - [dict get $sram_clock_lead $port]}]
      set leaves [clock_leaf_figures $clock slow]
      if {![dict exists $leaves max]} {
        error "no register arrivals of $clock at the slow corner"
      }
      set floor [expr {[dict get $leaves max] - $sram_clock_skew}]
      set now [clock_arrival $clock $pin slow]
      set chosen {}
      foreach above [nets_above [$inst findITerm $port]] {
        lassign $above net output
        set arrival [clock_arrival $clock [get_pins $output] slow]
        if {$arrival < $floor} break
        set chosen $net
        set now $arrival
        if {$now <= $target} break
      }
      puts [format "eco: %s/%s launches at %.3f ns of slack, its registers' clock at %.3f ns, aim %.3f ns, floor %.3f ns, lead to %.3f ns" \
        [$inst getName] $port $slack $earliest $target $floor $now]
      if {$chosen ne {}} {
        lappend moves [list [$inst findITerm $port] $chosen]
      }
    }
  }
  return $moves
}

proc apply_clock_moves {moves} {
  foreach move $moves {
    lassign $move iterm net
    set taken [move_clock_pin $iterm $net]
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] joined to [$net getName], buffers taken out: $taken"
  }
}

# drivers over their load limit
# The timer holds test_mode, scan_en and the ties constant in each mode and
# checks no load limit on their nets, so repair builds and leaves them
# unchecked: in run 058 an inverter of size 1 drove 2.8 mm of the test_mode
# net to the clock root multiplexers, 0.57 pF against its limit of 0.3 pF,
# which sign-off timed at a slew of 3.76 ns against 2.51 ns. Each long net's
# load at the slow corner is read from the extraction, and a buffer or
# inverter that drives more than its Liberty limit is replaced by the
# smallest of its kind that holds the load with the routing stages' margin.
proc liberty_load_limits {path} {
  set limits {}
  set file [open $path]
  set cell {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} continue
    if {$cell ne {} && ![dict exists $limits $cell]
        && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell $value
    }
  }
  close $file
  if {[dict size $limits] == 0} {
    error "no max_capacitance found in $path"
  }
  return $limits
}

proc overloaded_drivers {} {
  global block kit route_load_margin
  set limits [liberty_load_limits $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  set margin [expr {[info exists route_load_margin] ? $route_load_margin / 100.0 : 0.2}]
  set dbu [$block getDbUnitsPerMicron]
  set resizes {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    # 0.3 pF, the smallest limit, takes about 1.5 mm of wire
    if {$wire eq "NULL" || [$wire getLength] < 400 * $dbu} continue
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} continue
    set master [[$driver getMaster] getName]
    if {![dict exists $limits $master]} continue
    with_output_to_variable text [list report_net -scene slow -digits 4 [string map {[ \\[ ] \\]} [$net getName]]]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
      error "no capacitance reported for net [$net getName]"
    }
    set load [expr {$high eq {} ? $low : $high}]
    set limit [dict get $limits $master]
    if {$load <= $limit} continue
    set choice {}
    if {[regexp {^(sg13g2_(?:buf|inv)_)([0-9]+)$} $master -> kind size]} {
      foreach larger {2 4 8 16} {
        if {$larger > $size && [dict exists $limits $kind$larger]
            && $load <= (1.0 - $margin) * [dict get $limits $kind$larger]} {
          set choice $kind$larger
          break
        }
      }
    }
    puts [format "eco: net %s loads %s (%s) with %.3f pF against %.3f pF, %s" [$net getName] [$driver getName] \
      $master $load $limit [expr {$choice eq {} ? "left: no larger cell of its kind holds it" : "to $choice"}]]
    if {$choice ne {}} {
      lappend resizes [list [$driver getName] $choice]
    }
  }
  return $resizes
}

proc apply_resizes {resizes} {
  global block
  foreach resize $resizes {
    lassign $resize name master
    replace_cell $name $master
  }
}

# nets of the resized cells, whose pins change shape
proc resized_nets {resizes} {
  global block
  set names {}
  foreach resize $resizes {
    foreach iterm [[$block findInst [lindex $resize 0]] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
  }
  return [lsort -unique $names]
}

# hold cells that cost setup
# Hold repair before detailed routing times the trees and wires as they are
# estimated then, and can lay far more delay than the routed design needs: in
# run 060 six delay cells (3.7 ns at the slow corner) stood ahead of a scan
# lockup latch whose hold then had 0.95 ns to spare at the fast corner, and
# nine on the paths from the frame counter's restart into the settings
# handshake, which left 0.06 and 0.46 ns of setup. A hold repair's cell
# (named hold, a buffer or delay cell) on a path below the setup margin in
# any scene is taken out here, and hold is repaired again on the extracted
# wires once the change is routed, within the setup margin.
proc setup_costly_hold_cells {margin} {
  global scenes
  set names {}
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay max -corner $scene -slack_max $margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {$inst eq {}} continue
        set name [get_full_name $inst]
        if {[regexp {^hold[0-9]+$} $name]
            && [regexp {^sg13g2_(dlygate4sd[123]|buf)_[0-9]+$} [get_property $inst ref_name]]} {
          dict set names $name [format "%s, %.3f ns at %s in %s" [get_property $inst ref_name] \
            [get_property $path slack] [get_full_name [get_property $path endpoint]] $scene]
        }
      }
    }
  }
  return $names
}

proc remove_hold_cells {cells} {
  global block
  set names [dict keys $cells]
  foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
      error "hold cell $name is not in the design"
    }
    puts "eco: hold cell $name taken out ([dict get $cells $name])"
  }
  # remove_buffers with no name would take out every buffer, the clock trees too
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
}

# clock branches that cross the partitions' row back
# The tree builder splits a top's sinks by place and does not see the row of
# partitions between the two channels, so a branch can cross the row and come
# back. In run 060 a level-7 clk_bb buffer south of the row drove two level-8
# buffers north of it over 3.3 mm of wire, and their leaves (the settings
# handshake's and decimator 2's registers) came 0.3 ns later than the rest of
# their level once routed. A clock buffer later than the mean of its tree's
# level by more than clock_level_tolerance, whose driver lies across the row,
# takes its input instead from the buffer of its tree on its own side of the
# row, within 400 um, whose arrival is nearest to its driver's, if that is
# within the tolerance of it. A branch that clocks an SRAM stays, since the
# SRAM clocks lead their registers by design and set the early end of skew.
proc partition_row {} {
  global block
  set low {}
  set high {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    if {[string match RM_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {$low eq {} || [$box yMin] < $low} { set low [$box yMin] }
    if {$high eq {} || [$box yMax] > $high} { set high [$box yMax] }
  }
  return [list $low $high]
}

proc row_side {inst row} {
  lassign $row low high
  set y [lindex [$inst getLocation] 1]
  if {$y < $low} { return south }
  if {$y > $high} { return north }
  return row
}

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

proc clock_row_moves {} {
  global block is_top clock_level_tolerance
  set moves {}
  if {!$is_top || ![info exists clock_level_tolerance]} {
    return $moves
  }
  set row [partition_row]
  if {[lindex $row 0] eq {}} {
    error "no partition found for the row of clock branches"
  }
  set dbu [$block getDbUnitsPerMicron]
  # numbered clock buffers by tree and level, with their arrival at the slow corner
  set buffers {}
  set levels {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clkbuf_(\d+)_\d+_.*__([^_]+_)$} $name -> level tree]} continue
    set pin [get_pins $name/X]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} continue
    set arrival [clock_arrival [get_name [lindex $clocks 0]] $pin slow]
    dict set buffers $name [list $inst $tree $level $arrival]
    dict lappend levels "$tree $level" $arrival
  }
  set added {}
  dict for {name entry} $buffers {
    lassign $entry inst tree level arrival
    set times [dict get $levels "$tree $level"]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$arrival - $mean <= $clock_level_tolerance} continue
    set input [[$inst findITerm A] getNet]
    set driver [net_driver $input]
    if {$driver eq {} || ![dict exists $buffers [$driver getName]]} continue
    set side [row_side $inst $row]
    if {$side eq "row" || [row_side $driver $row] eq "row" || [row_side $driver $row] eq $side} continue
    if {[branch_has_sram $inst]} {
      puts [format "eco: clock buffer %s at %.3f ns, %.3f ns after its level's mean, stays: its branch clocks an SRAM" \
        $name $arrival [expr {$arrival - $mean}]]
      continue
    }
    set driver_arrival [lindex [dict get $buffers [$driver getName]] 3]
    lassign [$inst getLocation] x y
    set best {}
    dict for {other candidate} $buffers {
      lassign $candidate cinst ctree clevel carrival
      if {$ctree ne $tree || $clevel >= $level || $cinst eq $driver} continue
      if {[row_side $cinst $row] ne $side} continue
      lassign [$cinst getLocation] cx cy
      if {abs($cx - $x) + abs($cy - $y) > 400 * $dbu} continue
      set net [[$cinst findITerm X] getNet]
      set loads [expr {[net_loads $net] + ([dict exists $added $other] ? [llength [dict get $added $other]] : 0)}]
      if {$loads >= 8} continue
      set gap [expr {abs($carrival - $driver_arrival)}]
      if {$gap > $clock_level_tolerance} continue
      if {$best eq {} || $gap < [lindex $best 1]} {
        set best [list $other $gap $net $carrival]
      }
    }
    puts [format "eco: clock buffer %s (%s) at %.3f ns, %.3f ns after its level's mean, driven across the row by %s at %.3f ns%s" \
      $name $side $arrival [expr {$arrival - $mean}] [$driver getName] $driver_arrival \
      [expr {$best eq {} ? ", no buffer of its tree near it on its side" : [format ", to %s at %.3f ns" [lindex $best 0] [lindex $best 3]]}]]
    if {$best ne {}} {
      lappend moves [list [$inst findITerm A] [lindex $best 2]]
      dict lappend added [lindex $best 0] $name
    }
  }
  return $moves
}

# Whether a clock buffer's branch reaches an SRAM clock pin, whose lead the
# tree stage and the SRAM clock moves set: such a branch stays.
proc branch_has_sram {inst} {
  global sram_master
  set nets [list [[$inst findITerm X] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] getName] eq $sram_master} {
        return 1
      }
      # on through buffers, inverters, delay cells and clock gates
      if {![regexp {^sg13g2_(buf|inv|dlygate4sd[123]|lgcp|slgcp)_[0-9]+$} [[$load getMaster] getName]]} continue
      foreach out [$load getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return 0
}

proc apply_clock_row_moves {moves} {
  foreach move $moves {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
  }
}

# SRAM clock pins in the test modes
# In shift and capture one clock, clk_test, reaches every tree, and the SRAM
# clocks, which lead their registers for the read paths, set the early end of
# its skew. An SRAM clock pin earlier at the slow corner than the latest
# register of the shift mode less sram_test_skew takes buffers ahead of it,
# about 0.1 ns each, until it is not. In run 060 the base top's earliest read
# clock stood 0.79 ns before the latest clk_test register on the flow's
# extraction, which sign-off reads up to 0.08 ns wider, against the
# specification's 0.8 ns.
set sram_test_buffer sg13g2_buf_1
set sram_test_buffer_delay 0.1

proc sram_test_delays {} {
  global block is_top sram_master sram_test_skew sram_test_buffer_delay
  set delays {}
  if {!$is_top || ![info exists sram_test_skew]} {
    return $delays
  }
  set_mode shift
  set leaves [dict get [::clock_arrival::sinks clk_test] shift_slow]
  set latest [tcl::mathfunc::max {*}[dict values $leaves]]
  set floor [expr {$latest - $sram_test_skew}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach port {A_CLK B_CLK} {
      set iterm [$inst findITerm $port]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/$port]
      set arrival [clock_arrival clk_test $pin shift_slow]
      if {$arrival >= $floor} continue
      set count [expr {int(ceil(($floor - $arrival) / $sram_test_buffer_delay))}]
      puts [format "eco: %s/%s at %.3f ns in shift, floor %.3f ns (latest register %.3f ns), %d buffers ahead of it" \
        [$inst getName] $port $arrival $floor $latest $count]
      lappend delays [list [$inst getName]/$port $count]
    }
  }
  set_mode func
  return $delays
}

proc apply_sram_test_delays {delays} {
  global sram_test_buffer
  foreach delay $delays {
    lassign $delay pin count
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $sram_test_buffer -load_pins [get_pins $pin] \
        -buffer_name sram_test_delay -net_name sram_test_delay
    }
  }
}

# Routes the nets whose pins changed since the given signatures, and those
# of resized cells, and extracts the result.
proc route_changes {before reshaped} {
  global block results min_routing_layer max_routing_layer
  set touched 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins && $name ni $reshaped} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  puts "eco: $touched nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $results/eco.drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  puts "eco: [detailed_route_num_drvs] router markers"
  extract_for_timing
}

set resizes [overloaded_drivers]
set moves [sram_clock_moves $eco_setup_margin]
set row_moves [clock_row_moves]
set test_delays [sram_test_delays]
set hold_cells [setup_costly_hold_cells $eco_setup_margin]
set setup_before [worst_slack max]
set hold_before [worst_slack min]
puts [format "eco: worst setup %.3f ns, hold %.3f ns, targets %.3f and %.3f ns, %d clock pins to move, %d drivers to resize, %d hold cells to take out, %d clock branches to move, %d SRAM clock pins below the test floor" \
  $setup_before $hold_before $eco_setup_margin $eco_hold_margin [llength $moves] [llength $resizes] [dict size $hold_cells] \
  [llength $row_moves] [llength $test_delays]]
# Hold cells taken out, clock branches moved or SRAM clocks delayed: hold is
# repaired after routing, on the extracted wires of the routed trees, since
# estimates before routing laid those cells and do not see the new clock wires.
set routed_hold [expr {[dict size $hold_cells] > 0 || [llength $row_moves] > 0 || [llength $test_delays] > 0}]

if {$setup_before >= $eco_setup_margin && $hold_before >= $eco_hold_margin && [llength $moves] == 0
    && [llength $resizes] == 0 && [dict size $hold_cells] == 0 && [llength $row_moves] == 0
    && [llength $test_delays] == 0} {
  puts "eco: nothing to mend"
} else {
  set before [net_signatures]
  global_route -start_incremental
  apply_clock_moves $moves
  apply_resizes $resizes
  set reshaped [resized_nets $resizes]
  remove_hold_cells $hold_cells
  apply_clock_row_moves $row_moves
  # The SRAM clocks' floor is taken again once the moved branches are routed.
  if {[llength $row_moves] == 0} {
    apply_sram_test_delays $test_delays
  }
  estimate_parasitics -global_routing
  repair_area_price
  repair_timing -setup -setup_margin $eco_setup_margin
  if {!$routed_hold} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
  }
  detailed_placement
  check_placement -verbose
  route_changes $before $reshaped
  if {[llength $row_moves] > 0} {
    set test_delays [sram_test_delays]
    if {[llength $test_delays] > 0} {
      set before [net_signatures]
      global_route -start_incremental
      apply_sram_test_delays $test_delays
      detailed_placement
      check_placement -verbose
      route_changes $before {}
    }
  }
  if {$routed_hold} {
    puts [format "eco: worst setup %.3f ns, hold %.3f ns routed before the hold repair" [worst_slack max] [worst_slack min]]
    layout_repair_routed $platform/rcx_patterns.rules $eco_hold_margin $eco_setup_margin
    extract_for_timing
  }
  puts [format "eco: worst setup %.3f ns, hold %.3f ns after" [worst_slack max] [worst_slack min]]
}
check_antennas -report_file $results/eco.antenna.rpt
report_slack_figures eco $scenes

save_stage eco
