source [file join [file dirname [info script]] common.tcl]

set corner $::env(LAYOUT_CORNER)

# The views are timed without input drivers, because the model would count the
# driving cell of the clock ports into every arc, and the top gives its own.
set abstract_sdc $results/abstract.$corner.sdc
set source [open $sdc_file]
set target [open $abstract_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $source
close $target
set sdc_file $abstract_sdc

# routed partition, one corner a session, on its extracted wires
set ::clock_tree_built 1
load_stage final $corner
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/abstract.$corner.spef
read_spef $results/abstract.$corner.spef

# block outline, pins and obstructions, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}

# views carry the level's name; their cell is the module
write_timing_model -library_name ${level}_$corner -cell_name $design $results/${level}_$corner.lib
report_clock_latency -digits 3 > $results/abstract.$corner.latency.rpt
