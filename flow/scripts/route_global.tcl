source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts clock_report.tcl]

set ::clock_tree_built 1
load_stage repair_timing $timing_corners
layout_extraction_rules $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]

# The repairs on the routes judge every mode, as the repairs after the tree do.
set modes [add_test_modes $timing_corners]
set_propagated_clock [all_clocks]
apply_pin_window $modes
set scenes [lmap scene [sta::scenes] {$scene name}]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# level's own cells ahead of global routing
if {[info exists route_prepare_script]} {
  source [file join $flow_dir scripts $route_prepare_script]
}

# A level may accept a global route that ends with overflow, where detailed
# routing was seen to clear it.
set route_options {}
if {[info exists route_allow_congestion] && $route_allow_congestion} {
  lappend route_options -allow_congestion
}
global_route {*}$route_options -congestion_report_file $results/route_global.congestion.rpt -verbose
estimate_parasitics -global_routing
reread_constraints $modes
estimate_parasitics -global_routing
report_slack_figures route_global_first $scenes

# repair on the routes, then route the touched nets again
global_route -start_incremental
repair_area_price
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/route_global.congestion.rpt
estimate_parasitics -global_routing

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect
check_antennas -report_file $results/route_global.antenna.rpt

report_clock_figures route_global $timing_corners
report_slack_figures route_global $scenes

save_stage route_global
