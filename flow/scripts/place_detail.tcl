source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
source [file join $flow_dir scripts spare_cells.tcl]

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage place_detail

# routing estimate
layout_routability_report $results/place_detail.congestion.rpt
