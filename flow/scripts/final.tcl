source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scripts clock_report.tcl]

set ::clock_tree_built 1
load_stage eco $timing_corners
layout_extraction_rules $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]

# Plain fill only, because the decap cells break Metal1 spacing (M1.b).
filler_placement $fill_cells
global_connect
check_placement -verbose
set faults [layout_wiring_faults]
puts "final: $faults wiring faults"

# The database and DEF go out before extraction, which drops the router's patches.
save_stage final

extract_parasitics
write_spef $results/final.spef
read_spef $results/final.spef
report_clock_figures final $timing_corners
report_gated_branches final $timing_corners
report_slack_figures final $timing_corners
report_checks -path_delay max -group_path_count 5 -digits 3 > $results/final.timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $results/final.timing.rpt
report_wire_length -summary > $results/final.wires.rpt
