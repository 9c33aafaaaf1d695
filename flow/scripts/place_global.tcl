source [file join [file dirname [info script]] common.tcl]

load_stage pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
repair_design

save_stage place_global

source [file join $flow_dir scripts check_placed.tcl]
