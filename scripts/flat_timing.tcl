# worst setup and hold slack of the flat design, one mode and one corner

set check_name flat-timing
source [file join [file dirname [info script]] flat_design.tcl]

# The timer has crashed when asked for the worst slack after a path report,
# so the worst slacks are read first.
set worst_slack {}
foreach delay {max min} {
  with_output_to_variable text [list report_worst_slack -$delay -digits 6]
  if {![regexp {worst slack (?:max |min )?(\S+)} $text -> total] || ![string is double -strict $total]} {
    fail "worst $delay slack report not understood: $text"
  }
  dict set worst_slack $delay $total
}

set report [open $::env(FLAT_REPORT) w]
puts $report "flat timing of ics_top, mode $mode, corner $corner, $leaf_count cells, $source_note"
if {$stage eq "placed"} {
  puts $report "placed netlists: ideal clocks and no wire parasitics, so figures are estimates"
}
close $report
report_checks -path_delay max -group_path_count 5 -digits 3 >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -digits 3 >> $::env(FLAT_REPORT)

# Setup here includes recovery and hold includes removal, as the timer groups them.
set missed 0
foreach {delay kind} {max setup min hold} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $kind paths in mode $mode at $corner"
  }
  set worst [get_property [lindex $paths 0] slack]
  if {![string is double -strict $worst]} {
    fail "$kind slack $worst is not a number"
  }
  set total [dict get $worst_slack $delay]
  if {abs($total - $worst) > 0.001} {
    fail "$kind: worst path slack $worst and worst slack $total disagree"
  }
  set line [format "%s %s %s worst slack %.3f ns, %s -> %s" $mode $corner $kind $worst \
    [get_full_name [get_property [lindex $paths 0] startpoint]] [get_full_name [get_property [lindex $paths 0] endpoint]]]
  if {$worst < 0} {
    incr missed
    puts "FAIL $line"
  } else {
    puts "PASS $line"
  }
}
if {$stage eq "placed"} {
  puts "note: $mode $corner timed on the placed netlists with ideal clocks and no wire parasitics"
} else {
  puts "note: $mode $corner netlists and parasitics: $source_note"
}
exit [expr {$missed > 0}]
