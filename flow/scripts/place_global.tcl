source [file join [file dirname [info script]] common.tcl]

load_stage pdn

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
repair_design

save_stage place_global

# constraint gaps, judged by the floorplan check
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  > $results/place_global.constraints.rpt
