source [file join [file dirname [info script]] common.tcl]

load_stage place_detail

# block view for the top: outline, pins and obstructions, and a slow-corner timing model
write_abstract_lef -bloat_occupied_layers $results/$design.lef
estimate_parasitics -placement
write_timing_model -library_name ${design}_slow -cell_name $design $results/${design}_slow.lib
