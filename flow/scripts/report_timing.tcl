# placed timing of one mode at the slow corner, 5% OCV from the SDC

source [file join [file dirname [info script]] common.tcl]

set mode $::env(LAYOUT_MODE)
load_stage place_detail
estimate_parasitics -placement

set report $results/place_detail.$mode.timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_failing_paths -slack_max 0 -max_count 50 -file $results/place_detail.$mode.failing.json

set summary [open $results/place_detail.$mode.summary w]
foreach group [sta::path_group_names] {
  if {[llength [get_clocks -quiet $group]] == 0} continue
  foreach {delay kind} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1]
    if {[llength $paths] > 0} {
      set line [format "%s %s %s worst slack %.3f ns" $mode $group $kind [get_property [lindex $paths 0] slack]]
      puts $line
      puts $summary $line
    }
  }
}
foreach {delay kind} {max setup min hold} {
  set line [format "%s %s worst %.3f tns %.3f ns" $mode $kind [sta::time_sta_ui [sta::worst_slack_cmd $delay]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
  puts $line
  puts $summary $line
}
close $summary
