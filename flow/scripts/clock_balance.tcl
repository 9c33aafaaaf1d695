source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts clock_report.tcl]

set ::clock_tree_built 1
load_stage cts_tree $timing_corners
layout_extraction_rules $platform/rcx_patterns.rules
set block [ord::get_db_block]
layout_no_noise_repair
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_figures cts_tree $timing_corners
report_gated_branches cts_tree $timing_corners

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

report_clock_figures cts $timing_corners
report_gated_branches cts $timing_corners
report_slack_figures cts $timing_corners

save_stage cts
