source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts clock_report.tcl]

load_stage place_detail $timing_corners
layout_extraction_rules $platform/rcx_patterns.rules
set block [ord::get_db_block]

# Repairs would otherwise buffer nets against crosstalk, which no limit asks for.
layout_no_noise_repair

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

# level's own roots and tree options
set clock_tree_options {}
if {[info exists clock_prepare_script]} {
  source [file join $flow_dir scripts $clock_prepare_script]
}

# trees
# The fanout limit of the library binds clock nets too, so no cluster drives more
# than that many leaves.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
  -max_sink_slew $clock_max_sink_slew {*}$clock_tree_options

# small clocks
# The tree builder may leave a clock of a few registers on its port net, which
# sign-off counts as a clock without a tree, so such a net gets one buffer.
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [get_full_name $pin] 1
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
    set net [$port getNet]
    set leaves 0
    foreach iterm [$net getITerms] {
      if {[dict exists $register_clocks [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
        incr leaves
      }
    }
    if {$leaves > 0} {
      set name [get_name $clock]
      puts "clock $name: $leaves leaves on its port net, buffered"
      insert_buffer -net [$net getName] -buffer_cell $clock_small_tree_buffer \
        -buffer_name ${name}_tree -net_name ${name}_tree
    }
  }
}

# The related clocks follow from the tree from here on, and so do the port budgets.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# fanout of clock nets
# The leaf clusters keep to the fanout limit, but a root may drive more leaf
# buffers than that, so its loads are split under new buffers from west to east.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set count [llength $loads]
  if {$count <= $clock_cluster_size} continue
  set groups [expr {($count + $clock_cluster_size - 1) / $clock_cluster_size}]
  set size [expr {($count + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  set name [$net getName]
  puts "clock net $name: $count loads split into $groups groups"
  for {set group 0} {$group < $groups} {incr group} {
    set pins {}
    foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      lappend pins [get_pins [string map {[ \\[ ] \\]} [lindex $load 1]]]
    }
    insert_buffer -load_pins $pins -buffer_cell $clock_small_tree_buffer \
      -buffer_name ${name}_split$group -net_name ${name}_split$group
  }
}

# related clocks
# Each tree is balanced on its own, so the smaller one comes out early. Buffers
# behind its port bring its leaves into the window after the larger tree's at
# every corner. Delay cells slow down far more than the tree from the fast to
# the slow corner, so plain buffers do it.
foreach {lead follower low high} $related_clocks {
  set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $follower] sources] 0]]]
  set middle [expr {($low + $high) / 2.0}]
  set previous {}
  for {set added 0} {1} {incr added} {
    set offsets {}
    foreach corner $timing_corners {
      lappend offsets [expr {[dict get [clock_leaf_figures $follower $corner] mean] - \
        [dict get [clock_leaf_figures $lead $corner] mean]}]
    }
    puts [format "clock %s after %s: %s ns with %d delay cells" $follower $lead \
      [join [lmap offset $offsets {format %.3f $offset}] /] $added]

    # Stops where one more buffer, by the step of the last one, would take the
    # corner farthest from the middle of the window farther still.
    set distance [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset - $middle)}}]]
    if {$previous ne {}} {
      set next [lmap offset $offsets before $previous {expr {2 * $offset - $before}}]
      set next_distance [tcl::mathfunc::max {*}[lmap offset $next {expr {abs($offset - $middle)}}]]
      if {$next_distance >= $distance} break
    }
    if {$added >= $clock_delay_limit} break
    set previous $offsets
    insert_buffer -net [[$port getNet] getName] -buffer_cell $clock_delay_cell \
      -buffer_name ${follower}_delay$added -net_name ${follower}_delay$added
    estimate_parasitics -placement
  }
  if {[tcl::mathfunc::min {*}$offsets] < $low || [tcl::mathfunc::max {*}$offsets] > $high} {
    puts [format "clock %s after %s leaves the window %.2f to %.2f ns" $follower $lead $low $high]
  }
}

# level's own balance after the trees
if {[info exists clock_finish_script]} {
  source [file join $flow_dir scripts $clock_finish_script]
}

# Port budgets count from the mean arrival, which the delay cells moved.
read_constraints $sdc_file
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_cts -out_file $results/cts.tree.rpt
report_clock_figures cts $timing_corners
report_slack_figures cts $timing_corners

save_stage cts
