# load limits and timing on the extracted wires

# Extraction puts a few long nets over their drivers' load limits where the
# estimates before routing had passed them, so repair runs once more on the
# extracted wires and routes what it changed.
layout_repair_routed $platform/rcx_patterns.rules $hold_margin

# Sign-off reads the slow corner with more wire capacitance than the rules give
# (the factor below), which left nets within 4% of their load limit over it.
# Those are repaired on a copy of the extraction scaled by that factor, and the
# changed nets routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route_detail.spef
set spef_text [read [set spef [open $results/route_detail.spef]]]
close $spef
regsub -line {^\*C_UNIT 1 PF} $spef_text "*C_UNIT $slow_capacitance_scale PF" spef_text
set spef [open $results/route_detail.slow.spef w]
puts -nonewline $spef $spef_text
close $spef
unset spef_text
read_spef -corner slow $results/route_detail.slow.spef
read_spef -corner fast $results/route_detail.spef

with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
set over [regexp -all {VIOLATED} $limits]
puts "pins over their slew or load limit with the slow corner's wire capacitance: $over"
if {$over > 0} {
  global_route -start_incremental
  repair_design
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
}
