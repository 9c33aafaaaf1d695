# placed timing at the slow corner with 5% OCV

set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

set report $results/place_detail.timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_failing_paths -slack_max 0 -max_count 50 -file $results/place_detail.failing.json

foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -to [get_clocks $name] -group_path_count 1]
  if {[llength $paths] > 0} {
    puts [format "worst setup slack %s: %.3f ns" $name [get_property [lindex $paths 0] slack]]
  }
}
report_wns -digits 3
report_tns -digits 3
