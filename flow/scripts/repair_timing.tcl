source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts clock_report.tcl]

# The port budgets follow the tree, whose mean arrival the constraints read.
set ::clock_tree_built 1
load_stage cts $timing_corners
layout_extraction_rules $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]

# Test modes beside the functional one, because paths between the clock trees
# that the functional mode leaves to their synchronizers are timed for hold in
# shift and capture, and capture times the scan enable tree.
set modes [add_test_modes $timing_corners]
set_propagated_clock [all_clocks]
apply_pin_window $modes

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement
reread_constraints $modes
estimate_parasitics -placement

# A buffer beside each data port, so that the outside sees one cell and the
# port's wire stays short.
buffer_ports -inputs -outputs

# limits, then setup and hold at every corner
repair_area_price
repair_design
repair_timing -setup -setup_margin $setup_margin
# Hold buffers spend setup slack, down to the same margin and no further.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_figures repair_timing $timing_corners
report_slack_figures repair_timing [lmap scene [sta::scenes] {$scene name}]

save_stage repair_timing
