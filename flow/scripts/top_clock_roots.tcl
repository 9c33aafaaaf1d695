# top clock roots and SRAM clock lead, ahead of the trees

# The trees start at the root multiplexers. The port nets ahead of them keep
# no tree, so the dividers sit at the root and the three related roots differ
# only by the divider's clock-to-output delay.
set clock_roots {}
foreach mux [dict values $clock_root_muxes] {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    error "clock root $mux not found"
  }
  lappend clock_roots [[[$inst findITerm X] getNet] getName]
}
puts "clock roots: $clock_roots"

# gated branches
# The tree builder balances a branch behind a gate against the rest of a tree
# only if the branch stands when the tree above it is built, and it leaves a
# net behind a gate that its list does not name as it is. So the trees behind
# the gates are built first, each from its gate's output, and the root trees
# below take each gate's clock pin as a sink with the branch's insertion.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match $clock_gate_master [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend gated_nets [$net getName]
  }
}
puts "gated clock nets: [llength $gated_nets]"
layout_clock_trees -nets $gated_nets -cluster_size $clock_cluster_size -max_skew $clock_max_skew \
  -max_sink_slew $clock_max_sink_slew -cluster_diameter $clock_cluster_diameter -no_tree_waits 1
split_clock_fanout [clock_nets]
estimate_parasitics -placement

# The partitions' clock pins are sinks with the insertion delay of their timing
# views, so the tree balances their registers against the top's.

# The read data of an SRAM leaves about 0.7 ns of a clk_mac period, so the
# SRAM clocks are built ahead of the registers, each port by its own lead.
# The tree removes these latencies once it has built them as skew.
set sram_clock_pins 0
foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  foreach {port lead} $sram_clock_lead {
    set_clock_latency [expr {-$lead}] [get_pins [get_full_name $sram]/$port]
    incr sram_clock_pins
  }
}
if {$sram_clock_pins != 8 * [llength $sram_clock_lead] / 2} {
  error "expected [expr {8 * [llength $sram_clock_lead] / 2}] SRAM clock pins, found $sram_clock_pins"
}

# A leaf cluster once joined a register in the north channel with one in the
# south, 840 um apart through a gap between partitions, and its clock slew
# came to 382 ps, so clusters are kept small.
set clock_tree_options [list -nets $clock_roots -latency_as_skew 1 -no_tree_waits 1 \
  -cluster_diameter $clock_cluster_diameter]

# The fanout split after the root trees runs on their root nets only, so that
# it adds no level to a gated branch that they have balanced.
set clock_split_nets $clock_roots
