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
# Each clock gate's output gets a tree of its own, since the tree builder
# leaves a net behind a gate that the list does not name as it is (a gate
# drove 320 registers unbuffered).
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match $clock_gate_master [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend gated_nets [$net getName]
  }
}
puts "gated clock nets: [llength $gated_nets]"
lappend clock_roots {*}$gated_nets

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
if {$sram_clock_pins != 16} {
  error "expected 16 SRAM clock pins, found $sram_clock_pins"
}

# A leaf cluster once joined a register in the north channel with one in the
# south, 840 um apart through a gap between partitions, and its clock slew
# came to 382 ps, so clusters are kept small.
set clock_tree_options [list -clk_nets $clock_roots -latency_as_skew -no_tree_balance \
  -sink_clustering_max_diameter $clock_cluster_diameter]
