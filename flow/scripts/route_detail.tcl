source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage route_global $timing_corners
layout_extraction_rules $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]
apply_pin_window

detailed_route -output_drc $results/route_detail.drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# level's own repair on the routed wires
if {[info exists route_finish_script]} {
  source [file join $flow_dir scripts $route_finish_script]
}

set markers [detailed_route_num_drvs]
puts "route_detail: $markers router markers"
check_antennas -report_file $results/route_detail.antenna.rpt

save_stage route_detail
