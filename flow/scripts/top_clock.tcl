# top clock balance: divided clocks after clk_mac, forwarded clocks at the converter registers

set clock_figures [open $results/cts.top_clocks.rpt w]

proc worst_distance {offsets middle} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset - $middle)}}]]
}

proc root_net {clock} {
  global block clock_root_muxes
  return [[[$block findInst [dict get $clock_root_muxes $clock]] findITerm X] getNet]
}

# Mean leaf arrival of each clock at each corner.
proc leaf_means {clocks} {
  set means {}
  foreach clock $clocks {
    dict for {corner pins} [clock_leaf_latencies $clock] {
      set times [dict values $pins]
      dict set means $clock $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $means
}

# Registers of the lead clock that exchange data with each register of the
# follower, by clock pin name, through the functional inputs and outputs. The
# timer has crashed on a fan-in search after arrivals were read, so the pairs
# are found before any arrival.
proc exchange_pairs {lead follower} {
  set lead_pins {}
  foreach pin [all_registers -rise_clock $lead -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro]} {
      dict set lead_pins [get_full_name $cell] [get_full_name $pin]
    }
  }
  set pairs {}
  foreach pin [all_registers -rise_clock $follower -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set partners {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $input lib_pin_name] in {SCD SCE} || [sta::is_clock $input]} continue
      foreach start [get_fanin -to $input -flat -startpoints_only] {
        if {![get_property $start is_port]} {
          lappend partners [get_full_name [get_cells -of_objects $start]]
        }
      }
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      foreach end [get_fanout -from $output -flat -endpoints_only] {
        if {![get_property $end is_port] && [get_property $end lib_pin_name] ni {SCD SCE}} {
          lappend partners [get_full_name [get_cells -of_objects $end]]
        }
      }
    }
    foreach partner [lsort -unique $partners] {
      if {[dict exists $lead_pins $partner]} {
        lappend pairs [list [dict get $lead_pins $partner] [get_full_name $pin]]
      }
    }
  }
  if {[llength $pairs] == 0} {
    error "no $follower register exchanges data with a $lead register"
  }
  return $pairs
}

# Latency of each leaf of the clocks by pin name and corner.
proc leaf_latencies {clocks} {
  set latencies {}
  foreach clock $clocks {
    dict for {corner pins} [clock_leaf_latencies $clock] {
      dict for {pin time} $pins {
        dict set latencies $clock $corner [get_full_name $pin] $time
      }
    }
  }
  return $latencies
}

# Offsets of the related pairs at every corner, and the largest distance from
# the middle of a window. A pair of clocks whose registers exchange data in one
# place only is judged on those registers, the earliest and the latest of
# their differences; the others on the means of their trees.
proc related_state {pairs {errors {}}} {
  global timing_corners exchanges
  set clocks {}
  foreach {lead follower low high mode leaves} $pairs {
    lappend clocks $lead $follower
  }
  set latencies [leaf_latencies [lsort -unique $clocks]]
  set offsets {}
  set distance 0.0
  foreach {lead follower low high mode leaves} $pairs {
    foreach corner $timing_corners {
      set correction [expr {[mode_correction $follower $mode $corner] - [mode_correction $lead $mode $corner]}]
      if {$leaves eq "exchange"} {
        set differences [lmap pair [dict get $exchanges $lead $follower] {
          lassign $pair lead_pin follower_pin
          expr {[dict get $latencies $follower $corner $follower_pin] - [dict get $latencies $lead $corner $lead_pin]}
        }]
        set found [list [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
      } else {
        set found {}
        foreach clock [list $lead $follower] {
          set times [dict values [dict get $latencies $clock $corner]]
          lappend found [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
        set found [list [expr {[lindex $found 1] - [lindex $found 0]}]]
      }
      foreach offset $found {
        set offset [expr {$offset + $correction}]
        if {[llength $errors] > 0} {
          set offset [expr {$offset + [lindex $errors [expr {[llength $offsets] / 4}]]}]
        }
        lappend offsets $follower $lead $corner $offset
        set distance [expr {max($distance, abs($offset - ($low + $high) / 2.0))}]
      }
    }
  }
  return [list $distance $offsets]
}

set exchanges {}
foreach {lead follower low high mode leaves} $top_related_clocks {
  if {$leaves eq "exchange"} {
    dict set exchanges $lead $follower [exchange_pairs $lead $follower]
    puts $clock_figures [format "%s leaves that exchange data with %s leaves: %d pairs" $follower $lead \
      [llength [dict get $exchanges $lead $follower]]]
  }
}

# test modes
# clk_test reaches all four root multiplexers at once, while in the functional
# mode the divided roots trail clk_mac by the divider's clock-to-output. The
# test branch of the divided and ring multiplexers may be delayed by a fixed
# number of buffers, which moves the divided trees against clk_mac in shift
# and capture only.
set modes [add_test_modes $timing_corners]
set_mode func

# The slow scenes' wire scaling of the new modes turns the extraction rules
# off, and the estimate without them put the clk_bb trunks 0.5 ns later
# against clk_mac than routing did, so the rules are set again.
layout_extraction_rules $platform/rcx_patterns.rules
estimate_parasitics -placement

# Arrival of a root multiplexer's output after the clk_mac multiplexer's, in
# func by the root's own clock and in capture by clk_test.
proc root_offset {clock mode corner} {
  global block clock_root_muxes
  set offset 0.0
  foreach {sign root} [list 1 $clock -1 clk_mac] {
    set pin [get_pins [dict get $clock_root_muxes $root]/X]
    if {$mode eq "func"} {
      set_mode func
      set arrival [clock_arrival $root $pin $corner]
    } else {
      set_mode $mode
      set arrival [clock_arrival clk_test $pin ${mode}_$corner]
    }
    set offset [expr {$offset + $sign * $arrival}]
  }
  set_mode func
  return $offset
}

# Difference of the divided root's offset in capture from func at each corner.
proc test_branch_error {} {
  global timing_corners test_branch_reference
  return [lmap corner $timing_corners {
    expr {[root_offset $test_branch_reference capture $corner] - [root_offset $test_branch_reference func $corner]}
  }]
}

set test_branch_pins [lmap clock $test_branch_roots {
  get_pins [dict get $clock_root_muxes $clock]/A1
}]
set test_branch_net {}
for {set added 0} {1} {incr added} {
  set errors [test_branch_error]
  puts [format "clock test branch: %s ns against func with %d buffers" \
    [join [lmap error $errors {format %.3f $error}] /] $added]
  if {$added >= $test_branch_buffers} break
  if {$test_branch_net eq {}} {
    set buffer [insert_buffer -load_pins $test_branch_pins -buffer_cell $clock_delay_cell \
      -buffer_name clk_test_branch$added -net_name clk_test_branch$added]
  } else {
    set buffer [insert_buffer -net $test_branch_net -buffer_cell $clock_delay_cell \
      -buffer_name clk_test_branch$added -net_name clk_test_branch$added]
  }
  set test_branch_net [[[$buffer findITerm X] getNet] getName]
  estimate_parasitics -placement
}
puts $clock_figures [format "clk_test branch of %s: %d buffers, %s ns from the functional order" \
  [join $test_branch_roots ", "] $added [join [lmap error $errors {format %.3f $error}] /]]

# What the test modes add to each root's offset after clk_mac, by corner. The
# buffers below go after the roots, so these stay, and offsets judged in a
# test mode are the functional ones plus these.
set test_correction {}
foreach clock [dict keys $clock_root_muxes] {
  foreach corner $timing_corners {
    dict set test_correction $clock $corner \
      [expr {[root_offset $clock capture $corner] - [root_offset $clock func $corner]}]
  }
  puts $clock_figures [format "%s in the test modes: %s ns added to its offset after clk_mac" $clock \
    [join [lmap corner $timing_corners {format %.3f [dict get $test_correction $clock $corner]}] /]]
}

proc mode_correction {clock mode corner} {
  global test_correction
  if {$mode eq "func"} {
    return 0.0
  }
  return [dict get $test_correction $clock $corner]
}

# related clocks
# The divided trees start one clock-to-output later than clk_mac but need not
# be as deep as its tree. Plain buffers at the roots bring the divided leaves
# into their window after the clk_mac leaves at both corners, since delay cells
# slow down far more than the tree from the fast to the slow corner. Each step
# tries a buffer at every root, and at the lead's root together with each
# follower's, and keeps the try that brings the pair farthest from the middle
# of its window nearest to it. The pairs let one follower move against the
# other, which no single buffer does.
# Every buffer at a root delays that tree's leaves, and with them the port
# budgets that count from the mean arrival, so no buffer is added once every
# pair is inside its window by the margin.
# The functional pairs go first. A pair that only the test modes time moves
# its follower's root alone afterwards, so that it cannot change the
# functional order.
proc related_inside {pairs offsets} {
  global related_clock_margin
  foreach {lead follower low high mode leaves} $pairs {
    foreach {other_follower other_lead corner offset} $offsets {
      if {$other_follower ne $follower || $other_lead ne $lead} continue
      if {$offset < $low + $related_clock_margin || $offset > $high - $related_clock_margin} {
        return 0
      }
    }
  }
  return 1
}

# The placement estimate misses the detours that the clock trunks take around
# the partitions: in run 055 it put the single-port top's clk_bb leaves 0.34 ns
# after the clk_mac leaves (slow), and sign-off 0.61 ns. So the estimate's
# error is measured on a global route of the whole top, and the offsets of
# the tries are corrected by it. A buffer at a root moves a whole tree and
# leaves its trunk as it is, so the error is measured once. Measured at each
# step, it swung by up to 0.6 ns as the routes of the trunks through the gaps
# between partitions changed with the other nets.
# The route only measures the clock trunks, so congestion elsewhere, which the
# routing stages mend, does not stop it.
proc related_errors {pairs} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set routed [lindex [related_state $pairs] 1]
  estimate_parasitics -placement
  set placed [lindex [related_state $pairs] 1]
  return [lmap {f1 l1 c1 after} $routed {f2 l2 c2 before} $placed {expr {$after - $before}}]
}

proc is_clock_buffer {inst} {
  return [expr {$inst ne "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

# A pin by its full name, whose brackets are no pattern.
proc exact_pin {name} {
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Where the test phase's root buffers go (related_test_roots in a level's
# settings): ahead of the whole tree (whole), or ahead of the top's own
# registers only (top), where the root's first split also feeds the
# partitions' pins. The partitions' clk_ring pins keep their own pair with
# their clk_bb pins, which the partition pin step below sets; delayed by the
# root buffers with the top's registers, they came 0.4 to 0.8 ns late in the
# single-port top (slow), and the pin step then moved them up onto the
# buffers' own nets, whose 2 mm of wire to the four partitions slowed the
# whole clk_ring tree by 1.4 ns (run 056).
if {![info exists related_test_roots]} {
  set related_test_roots whole
}

# whether a load of a clock net reaches a partition's pin through buffers
proc feeds_partition {iterm} {
  global partition_pattern
  set inst [$iterm getInst]
  if {[regexp "^${partition_pattern}\$" [$inst getName]]} {
    return 1
  }
  if {![is_clock_buffer $inst]} {
    return 0
  }
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {[$load isInputSignal] && [feeds_partition $load]} {
      return 1
    }
  }
  return 0
}

# The loads of a root's first split, below any buffers that drive one load
# alone, that reach no partition pin.
proc top_root_loads {clock} {
  set net [root_net $clock]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [is_clock_buffer [[lindex $loads 0] getInst]]} {
      set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
      continue
    }
    break
  }
  set own [lmap iterm $loads {expr {[feeds_partition $iterm] ? [continue] : $iterm}}]
  if {[llength $own] == 0 || [llength $own] == [llength $loads]} {
    error "the first split of the $clock tree ([$net getName]) does not divide the top's registers from the partitions' pins"
  }
  return [lmap iterm $own {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

proc insert_root_buffer {clock phase name} {
  global related_test_roots clock_delay_cell
  if {$phase eq "test" && $related_test_roots eq "top"} {
    insert_buffer -load_pins [lmap pin [top_root_loads $clock] {exact_pin $pin}] \
      -buffer_cell $clock_delay_cell -buffer_name $name -net_name $name
  } else {
    insert_buffer -net [[root_net $clock] getName] -buffer_cell $clock_delay_cell \
      -buffer_name $name -net_name $name
  }
}

set all_offsets {}
foreach phase {func test} {
  set pairs {}
  set related_tries {}
  foreach {lead follower low high mode leaves} $top_related_clocks {
    if {($mode eq "func") != ($phase eq "func")} continue
    lappend pairs $lead $follower $low $high $mode $leaves
    if {$mode eq "func"} {
      lappend related_tries [list $lead] [list $follower] [list $lead $follower]
    } else {
      lappend related_tries [list $follower]
    }
  }
  if {[llength $pairs] == 0} continue
  set related_tries [lsort -unique $related_tries]
  set errors [related_errors $pairs]
  for {set added 0} {1} {incr added} {
    lassign [related_state $pairs $errors] distance offsets
    foreach {follower lead corner offset} $offsets error $errors {
      puts [format "clock %s after %s at %s: %.3f ns on global routes (%+.3f ns from placement) with %d root buffers" \
        $follower $lead $corner $offset $error $added]
    }
    if {$added >= $clock_delay_limit} break
    if {[related_inside $pairs $offsets]} break
    set best {}
    foreach try $related_tries {
      layout_trial_begin
      foreach clock $try {
        insert_root_buffer $clock $phase ${clock}_trial
      }
      estimate_parasitics -placement
      set trial [lindex [related_state $pairs $errors] 0]
      layout_trial_undo
      if {$trial < $distance - 0.005 && ($best eq {} || $trial < [lindex $best 1])} {
        set best [list $try $trial]
      }
    }
    if {$best eq {}} break
    foreach clock [lindex $best 0] {
      insert_root_buffer $clock $phase ${clock}_delay$phase$added
    }
    estimate_parasitics -placement
  }
  lappend all_offsets {*}$offsets
}
# The test pairs' root buffers do not move the functional pairs, which are
# reported as the functional phase left them.
set offsets $all_offsets
foreach {follower lead corner offset} $offsets {
  puts $clock_figures [format "%s after %s at %s: %.3f ns" $follower $lead $corner $offset]
}
foreach {lead follower low high mode leaves} $top_related_clocks {
  foreach {other_follower other_lead corner offset} $offsets {
    if {$other_follower eq $follower && $other_lead eq $lead && ($offset < $low || $offset > $high)} {
      puts $clock_figures [format "%s after %s at %s leaves the window %.2f to %.2f ns" $follower $lead $corner $low $high]
    }
  }
}

# Moves a clock pin one level up its tree, to the net ahead of the buffer that
# drives it, and returns the command that takes the move back.
proc clock_pin_up {iterm} {
  set net [$iterm getNet]
  set driver {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    return {}
  }
  $iterm disconnect
  $iterm connect [[$driver findITerm A] getNet]
  return [list apply {{iterm net} {$iterm disconnect; $iterm connect $net}} $iterm $net]
}

# exchanging leaves
# The root buffers move a whole tree. The ring's registers at the top sit on a
# few leaf buffers or behind a clock gate, so each lever of an exchanging
# pair's register then moves on its own: one level up its tree where its
# registers trail their partners, or behind one more buffer where they lead,
# while that brings its pairs nearer the middle of the window at both corners.
# A register behind a gate is moved by the gate's own clock pin, since a move
# of a buffer inside the branch would stop at the gate and unbalance the
# branch. A move up that would give the net above more loads than a leaf
# cluster may have is not tried.
proc pin_driver {pin_name} {
  global block
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 $split-1]]
  set net [[$inst findITerm [string range $pin_name $split+1 end]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The pin that moves a register's clock: the clock pin of the gate that its
# branch hangs from, or else the input of its leaf buffer.
proc clock_lever {pin_name} {
  global clock_gate_master
  set lever {}
  set driver [pin_driver $pin_name]
  while {$driver ne "NULL"} {
    if {[string match $clock_gate_master [[$driver getMaster] getName]]} {
      return [$driver getName]/CLK
    }
    if {![is_clock_buffer $driver]} break
    if {$lever eq {}} {
      set lever [$driver getName]/A
    }
    set driver [pin_driver [$driver getName]/A]
  }
  return $lever
}

proc lever_iterm {lever} {
  global block
  set split [string last / $lever]
  return [[$block findInst [string range $lever 0 $split-1]] findITerm [string range $lever $split+1 end]]
}

proc exchange_distance {pairs lead follower mode middle} {
  global timing_corners
  set distance 0.0
  set offsets {}
  foreach corner $timing_corners {
    set correction [expr {[mode_correction $follower $mode $corner] - [mode_correction $lead $mode $corner]}]
    foreach pair $pairs {
      lassign $pair lead_pin follower_pin
      set offset [expr {[clock_arrival $follower [exact_pin $follower_pin] $corner] - \
        [clock_arrival $lead [exact_pin $lead_pin] $corner] + $correction}]
      lappend offsets $offset
      set distance [expr {max($distance, abs($offset - $middle))}]
    }
  }
  return [list $distance $offsets]
}

# gated branches
# The tree builder balances a gate's branch against the free leaves of its
# clock only coarsely, and the steps above move whole trees. A gate whose
# registers lie farther than the tolerance from the free leaves' mean at
# either corner has its clock pin moved one level up its tree where they
# trail, or put behind one more buffer where they lead, while that brings the
# branch nearer at both corners. The branch after the gate stays as it is, so
# each try is judged by the arrival at the gate's clock pin.
proc gate_pin_arrivals {clock pin} {
  global timing_corners
  return [lmap corner $timing_corners {clock_arrival $clock $pin $corner}]
}

set branch_figures [gated_branch_figures $timing_corners]
dict for {gate entry} $branch_figures {
  set clock [dict get $entry clock]
  set offsets [lmap corner $timing_corners {dict get $entry $corner mean}]
  if {[worst_distance $offsets 0.0] <= $gated_branch_tolerance} continue
  set lever $gate/CLK
  set label [regsub -all {[^A-Za-z0-9_]} $gate _]
  set pin [exact_pin $lever]
  for {set step 0} {$step < $clock_delay_limit} {incr step} {
    set before [gate_pin_arrivals $clock $pin]
    set kind [expr {[tcl::mathfunc::max {*}$offsets] > 0 ? "up" : "buffer"}]
    if {$kind eq "up"} {
      set above [pin_driver $lever]
      if {![is_clock_buffer $above]} break
      if {[llength [[[$above findITerm A] getNet] getITerms]] > $clock_cluster_size} break
    }
    layout_trial_begin
    if {$kind eq "up"} {
      clock_pin_up [lever_iterm $lever]
    } else {
      insert_buffer -load_pins $pin -buffer_cell $clock_delay_cell -buffer_name ${label}_trial -net_name ${label}_trial
    }
    estimate_parasitics -placement
    set trial [lmap offset $offsets old $before new [gate_pin_arrivals $clock $pin] {expr {$offset + $new - $old}}]
    layout_trial_undo
    estimate_parasitics -placement
    if {[worst_distance $trial 0.0] >= [worst_distance $offsets 0.0] - 0.005} break
    if {$kind eq "up"} {
      clock_pin_up [lever_iterm $lever]
    } else {
      insert_buffer -load_pins $pin -buffer_cell $clock_delay_cell -buffer_name ${label}_delay$step -net_name ${label}_delay$step
    }
    estimate_parasitics -placement
    set offsets $trial
  }
  puts $clock_figures [format "%s branch of %s: %s ns from the free leaves' mean after %d steps" $gate $clock \
    [join [lmap offset $offsets {format %+.3f $offset}] /] $step]
}

foreach {lead follower low high mode leaves} $top_related_clocks {
  if {$leaves ne "exchange"} continue
  set middle [expr {($low + $high) / 2.0}]
  set groups {}
  foreach pair [dict get $exchanges $lead $follower] {
    set lever [clock_lever [lindex $pair 1]]
    if {$lever ne {}} {
      dict lappend groups $lever $pair
    }
  }
  dict for {lever pairs} $groups {
    set label [regsub -all {[^A-Za-z0-9_]} [string range $lever 0 [string last / $lever]-1] _]
    for {set step 0} {1} {incr step} {
      lassign [exchange_distance $pairs $lead $follower $mode $middle] distance offsets
      set line [format "%s lever %s: %d pairs %.3f to %.3f ns after their %s leaves after %d steps" $follower $lever \
        [llength $pairs] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $lead $step]
      puts "clock $line"
      if {$step >= $clock_delay_limit} break
      set best {}
      foreach kind {buffer up} {
        set input [lever_iterm $lever]
        if {$kind eq "up"} {
          set above [pin_driver $lever]
          if {![is_clock_buffer $above]} continue
          set above_net [[$above findITerm A] getNet]
          if {[llength [$above_net getITerms]] > $clock_cluster_size} continue
        }
        layout_trial_begin
        if {$kind eq "buffer"} {
          insert_buffer -load_pins [exact_pin $lever] -buffer_cell $clock_delay_cell \
            -buffer_name ${label}_trial -net_name ${label}_trial
          set moved 1
        } else {
          set moved [llength [clock_pin_up $input]]
        }
        estimate_parasitics -placement
        set trial [lindex [exchange_distance $pairs $lead $follower $mode $middle] 0]
        layout_trial_undo
        if {$moved && $trial < $distance - 0.005 && ($best eq {} || $trial < [lindex $best 1])} {
          set best [list $kind $trial]
        }
      }
      if {$best eq {}} break
      if {[lindex $best 0] eq "buffer"} {
        insert_buffer -load_pins [exact_pin $lever] -buffer_cell $clock_delay_cell \
          -buffer_name ${label}_delay$step -net_name ${label}_delay$step
      } else {
        clock_pin_up [lever_iterm $lever]
      }
      estimate_parasitics -placement
    }
    puts $clock_figures $line
  }
}

# SRAM clock pins
# The tree builds each SRAM clock's lead from the latency set ahead of it, but
# it may end the pin behind buffers that drive nothing else, so that the read
# clock lags the registers it launches to (0.28 ns behind them in run 054), or
# put it so early that the clock's skew passes the specification's 0.8 ns
# (0.85 ns in run 055). Each pin is moved up its own tree toward its lead on
# the earliest of those registers, or put behind delay cells, so that it stays
# within sram_tree_skew of the clock's latest register. The skew limit wins
# where the two cannot both be met. Buffers that a move leaves without load
# are taken out.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc sram_pin_up {iterm} {
  set old [$iterm getNet]
  set driver [net_driver $old]
  if {$driver eq {} || ![is_clock_buffer $driver]} {
    return 0
  }
  $iterm disconnect
  $iterm connect [[$driver findITerm A] getNet]
  if {[llength [$old getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
  }
  return 1
}

set srams [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}
}]
foreach inst $srams {
  foreach {port lead} $sram_clock_lead {
    set name [$inst getName]/$port
    set paths [find_timing_paths -from [get_pins $name] -path_delay max -corner slow \
      -group_path_count 64 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts $clock_figures "$name: no read path, left as built"
      continue
    }
    set clock [get_name [get_property [lindex $paths 0] startpoint_clock]]
    set arrivals {}
    foreach path $paths {
      set register [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      set clock_pin [get_pins -quiet [string map {[ \\[ ] \\]} $register]/CLK]
      if {[llength $clock_pin] == 1} {
        lappend arrivals [clock_arrival $clock $clock_pin slow]
      }
    }
    if {[llength $arrivals] == 0} {
      error "no register among the endpoints of $name"
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set aim [expr {$earliest - $lead}]
    set floor [expr {[dict get [clock_leaf_figures $clock slow] max] - $sram_tree_skew}]
    set label [regsub -all {[^A-Za-z0-9_]} $name _]
    for {set step 0} {$step < $clock_delay_limit} {incr step} {
      set now [clock_arrival $clock [exact_pin $name] slow]
      if {$now < $floor} {
        insert_buffer -load_pins [exact_pin $name] -buffer_cell $clock_delay_cell \
          -buffer_name ${label}_delay$step -net_name ${label}_delay$step
      } elseif {$now > $aim + 0.05} {
        set driver [net_driver [[lever_iterm $name] getNet]]
        if {$driver eq {} || ![is_clock_buffer $driver]} break
        if {[clock_arrival $clock [get_pins [$driver getName]/A] slow] < $floor} break
        if {![sram_pin_up [lever_iterm $name]]} break
      } else {
        break
      }
      estimate_parasitics -placement
    }
    set now [clock_arrival $clock [exact_pin $name] slow]
    puts $clock_figures [format "%s: %.3f ns, its registers from %.3f ns, aim %.3f ns, floor %.3f ns, after %d steps" \
      $name $now $earliest $aim $floor $step]
  }
}

# partition clock latency
# The tree balances each partition's clock pins by the insertion delay of the
# partition's timing view, and in the single-port top it left the registers
# of three partitions 0.3 to 0.4 ns before the top's clk_mac registers, and
# the fourth, whose clk_mac pin the pin step below had buffered, among them;
# in the test modes, where clk_test reaches every tree at once, those early
# registers put clk_test skew at 0.876 ns against 0.8 ns (run 058). Where a
# level's settings name it (partition_latency_tolerance), each partition's
# clk_mac pin, plus the mean latency of its own tree at each corner from the
# partition's latency report, is brought within the tolerance of the mean of
# the top's clk_mac registers, by delay cells ahead of the pin where it is
# early or a move up its tree where it is late, judged on a global route of
# the whole top. The pin step below then sets the other pins against it.
proc partition_latency {clock corner} {
  set path $::env(LAYOUT_PARTITION_DIR)/abstract.$corner.latency.rpt
  set file [open $path]
  set text [read $file]
  close $file
  set at [string first "Clock $clock\n" $text]
  if {$at < 0 || ![regexp {\n\s*([0-9.]+)\s+([0-9.]+)\s+latency\n} [string range $text $at end] -> low high]} {
    error "no latency of $clock in $path"
  }
  return [expr {($low + $high) / 2.0}]
}

proc top_register_mean {clock corner} {
  global sram_master
  set times {}
  dict for {pin time} [dict get [clock_leaf_latencies $clock] $corner] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram_master} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Offsets of a partition's registers after the top's, at each corner, with
# the global route's corrections of the pin and of the top's mean.
proc partition_latency_offsets {inst clock errors} {
  global timing_corners
  return [lmap corner $timing_corners error $errors {
    expr {[clock_arrival $clock [get_pins [$inst getName]/$clock] $corner] + [partition_latency $clock $corner] \
      - [top_register_mean $clock $corner] + $error}
  }]
}

proc partition_latency_errors {inst clock} {
  global timing_corners
  set none [lrepeat [llength $timing_corners] 0.0]
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set routed [partition_latency_offsets $inst $clock $none]
  estimate_parasitics -placement
  set placed [partition_latency_offsets $inst $clock $none]
  return [lmap after $routed before $placed {expr {$after - $before}}]
}

if {[info exists partition_latency_tolerance]} {
  foreach inst [$block getInsts] {
    if {![regexp "^${partition_pattern}\$" [$inst getName]]} continue
    set clock clk_mac
    set pin [$inst getName]/$clock
    set errors [partition_latency_errors $inst $clock]
    set offsets [partition_latency_offsets $inst $clock $errors]
    for {set step 0} {$step < $clock_delay_limit} {incr step} {
      if {[worst_distance $offsets 0.0] <= $partition_latency_tolerance} break
      set kind [expr {[tcl::mathfunc::max {*}$offsets] > 0 ? "up" : "buffer"}]
      layout_trial_begin
      if {$kind eq "up"} {
        set moved [llength [clock_pin_up [$inst findITerm $clock]]]
      } else {
        insert_buffer -load_pins [list $pin] -buffer_cell $clock_delay_cell \
          -buffer_name [$inst getName]_${clock}_latency_trial -net_name [$inst getName]_${clock}_latency_trial
        set moved 1
      }
      estimate_parasitics -placement
      set trial [partition_latency_offsets $inst $clock $errors]
      layout_trial_undo
      estimate_parasitics -placement
      if {!$moved || [worst_distance $trial 0.0] >= [worst_distance $offsets 0.0] - 0.005} break
      if {$kind eq "up"} {
        clock_pin_up [$inst findITerm $clock]
      } else {
        insert_buffer -load_pins [list $pin] -buffer_cell $clock_delay_cell \
          -buffer_name [$inst getName]_${clock}_latency$step -net_name [$inst getName]_${clock}_latency$step
      }
      estimate_parasitics -placement
      set offsets $trial
    }
    set errors [partition_latency_errors $inst $clock]
    set offsets [partition_latency_offsets $inst $clock $errors]
    puts $clock_figures [format "%s %s registers after the top's: %s ns on global routes after %d steps" \
      [$inst getName] $clock [join [lmap offset $offsets {format %+.3f $offset}] /] $step]
    puts [format "clock %s %s registers after the top's: %s ns on global routes after %d steps" \
      [$inst getName] $clock [join [lmap offset $offsets {format %+.3f $offset}] /] $step]
  }
}

# partition clock pins
# Each partition's own tree puts its clk_bb registers about 0.2 ns (slow) after
# its clk_mac registers when both pins switch together, so its pins are held
# near the low end of their window. Each step tries a plain buffer ahead of
# either pin and a move of either pin one level up its tree, and keeps the try
# that brings the offset nearest the aim at both corners.
# The estimate on placement misses the detours that the clock trunks take
# around the partitions. In run 055 it put the single-port top's clk_bb pins
# +0.05 to +0.10 ns after their clk_mac pins, where a global route of the
# tree stage put them +0.26 to +0.30 ns and sign-off +0.37 to +0.41 ns (slow).
# So each step measures the estimate's error on a global route of the whole
# top and corrects its tries by it. The tries stay on placement, since a
# global route takes seconds.
proc pin_offset_distance {inst lead follower aim mode errors} {
  global timing_corners
  set offsets {}
  set distance 0.0
  foreach corner $timing_corners error $errors {
    set offset [expr {[clock_arrival $follower [get_pins [$inst getName]/$follower] $corner] - \
      [clock_arrival $lead [get_pins [$inst getName]/$lead] $corner] + \
      [mode_correction $follower $mode $corner] - [mode_correction $lead $mode $corner] + $error}]
    lappend offsets $offset
    set distance [expr {max($distance, abs($offset - $aim))}]
  }
  return [list $distance $offsets]
}

proc routed_errors {inst lead follower mode} {
  global timing_corners
  set none [lrepeat [llength $timing_corners] 0.0]
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set routed [lindex [pin_offset_distance $inst $lead $follower 0.0 $mode $none] 1]
  estimate_parasitics -placement
  set placed [lindex [pin_offset_distance $inst $lead $follower 0.0 $mode $none] 1]
  return [lmap after $routed before $placed {expr {$after - $before}}]
}

# Only the first pair may move its lead pin, so that a later pair keeps the
# offsets that an earlier one set, and not even the first where the latency
# step above has set the clk_mac pins.
set pair_index 0
foreach {lead follower low high aim mode} $partition_pin_offsets {
  set movable [expr {$pair_index == 0 && ![info exists partition_latency_tolerance] \
    ? [list $lead $follower] : [list $follower]}]
  incr pair_index
  foreach inst [$block getInsts] {
    if {![regexp "^${partition_pattern}\$" [$inst getName]]} continue
    set previous {}
    for {set step 0} {1} {incr step} {
      set errors [routed_errors $inst $lead $follower $mode]
      lassign [pin_offset_distance $inst $lead $follower $aim $mode $errors] distance offsets
      set line [format "%s %s after %s: %s ns on global routes (%s ns from placement) after %d steps" \
        [$inst getName] $follower $lead [join [lmap offset $offsets {format %.3f $offset}] /] \
        [join [lmap error $errors {format %+.3f $error}] /] $step]
      puts "clock $line"
      # A step that the global route shows no better is taken back.
      if {$previous ne {}} {
        if {$distance >= [lindex $previous 0] - 0.005} {
          layout_trial_undo
          lassign $previous distance offsets line
          puts "clock step $step taken back"
          break
        }
        layout_trial_keep
      }
      if {$step >= $clock_delay_limit} break
      set best {}
      foreach pin $movable {
        foreach kind {buffer up} {
          layout_trial_begin
          if {$kind eq "buffer"} {
            insert_buffer -load_pins [list [$inst getName]/$pin] -buffer_cell $clock_delay_cell \
              -buffer_name [$inst getName]_${pin}_trial -net_name [$inst getName]_${pin}_trial
            set moved 1
          } else {
            set moved [llength [clock_pin_up [$inst findITerm $pin]]]
          }
          estimate_parasitics -placement
          set trial [lindex [pin_offset_distance $inst $lead $follower $aim $mode $errors] 0]
          layout_trial_undo
          if {$moved && $trial < $distance - 0.005 && ($best eq {} || $trial < [lindex $best 2])} {
            set best [list $pin $kind $trial]
          }
        }
      }
      if {$best eq {}} break
      lassign $best pin kind
      set previous [list $distance $offsets $line]
      layout_trial_begin
      if {$kind eq "buffer"} {
        insert_buffer -load_pins [list [$inst getName]/$pin] -buffer_cell $clock_delay_cell \
          -buffer_name [$inst getName]_${pin}_delay$step -net_name [$inst getName]_${pin}_delay$step
      } else {
        clock_pin_up [$inst findITerm $pin]
      }
      estimate_parasitics -placement
    }
    estimate_parasitics -placement
    puts $clock_figures $line
    if {[tcl::mathfunc::min {*}$offsets] < $low || [tcl::mathfunc::max {*}$offsets] > $high} {
      puts $clock_figures [format "%s %s after %s leaves the window %.2f to %.2f ns" [$inst getName] $follower $lead $low $high]
    }
  }
}
estimate_parasitics -placement

# forwarded clocks
# The forwarded clock carries the name of its port.
proc port_clock_arrival {port corner} {
  return [clock_arrival $port [get_ports $port] $corner]
}

proc register_mean {registers corner} {
  set times {}
  dict for {pin time} [dict get [clock_leaf_latencies clk_conv] $corner] {
    set name [get_full_name $pin]
    if {[dict exists $registers [string range $name 0 [string last / $name]-1]]} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "no converter register among the clk_conv leaves"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The converters sample on clk_adc and clk_dac, so each port buffer moves up the
# clk_conv tree, or gets plain buffers ahead of it, until the port's edge comes
# nearest the mean of the registers that drive or capture its data.
foreach {port buffer data_ports} $forwarded_clocks {
  set registers {}
  if {$port eq "clk_adc"} {
    set cells [get_fanout -from [get_ports $data_ports] -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to [get_ports $data_ports] -startpoints_only -only_cells]
  }
  foreach cell $cells {
    if {[get_full_name $cell] ne ""} {
      dict set registers [get_full_name $cell] 1
    }
  }
  set input [[$block findInst $buffer] findITerm A]
  set previous {}
  for {set step 0} {$step <= $clock_delay_limit} {incr step} {
    set offsets [lmap corner $timing_corners {
      expr {[port_clock_arrival $port $corner] - [register_mean $registers $corner]}
    }]
    set line [format "%s after its %d registers: %s ns after %d steps" $port [dict size $registers] \
      [join [lmap offset $offsets {format %.3f $offset}] /] $step]
    puts "clock $line"
    set distance [worst_distance $offsets 0.0]
    if {$previous ne {} && $distance >= [lindex $previous 0]} {
      # the last step made it worse: undo it
      lassign $previous distance line undo
      {*}$undo
      estimate_parasitics -placement
      break
    }
    if {$distance <= $forwarded_clock_tolerance} break
    if {[lindex $offsets 0] > 0} {
      set undo [clock_pin_up $input]
      if {$undo eq {}} break
    } else {
      set added [insert_buffer -load_pins [list $buffer/A] -buffer_cell $clock_delay_cell \
        -buffer_name ${port}_delay$step -net_name ${port}_delay$step]
      set undo [list remove_buffers [$added getName]]
    }
    set previous [list $distance $line]
    lappend previous $undo
    estimate_parasitics -placement
  }
  puts $clock_figures $line
}

close $clock_figures
