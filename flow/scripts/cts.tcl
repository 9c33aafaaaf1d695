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

# fanout of clock nets
# The leaf clusters keep to the fanout limit, but a root may drive more leaf
# buffers than that, so its loads are split under new buffers from west to east.
proc split_clock_fanout {nets} {
  global clock_cluster_size clock_small_tree_buffer
  foreach net $nets {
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
}

proc clock_nets {} {
  global block
  return [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
}

# level's own roots and tree options
# The top builds its gated branches first and names its root nets here.
set clock_tree_options {}
set clock_split_nets {}
if {[info exists clock_prepare_script]} {
  source [file join $flow_dir scripts $clock_prepare_script]
}

# trees
# The fanout limit of the library binds clock nets too, so no cluster drives more
# than that many leaves.
layout_clock_trees -cluster_size $clock_cluster_size -max_skew $clock_max_skew \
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

# A level that names its split nets keeps the split off the branches that its
# trees have balanced.
if {$clock_split_nets eq {}} {
  split_clock_fanout [clock_nets]
} else {
  split_clock_fanout [lmap name $clock_split_nets {$block findNet $name}]
}
estimate_parasitics -placement

# The balance steps run on the saved trees in a session of their own, which
# reads the trees as every later stage does.
report_cts -out_file $results/cts.tree.rpt
save_stage cts_tree
