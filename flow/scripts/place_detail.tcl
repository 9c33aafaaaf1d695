source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage place_detail

# routing estimate
check_routability -allow_congestion -report_file $results/place_detail.congestion.rpt
