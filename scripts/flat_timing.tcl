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
# Paths from an input port or to an output port are reported, not judged: their
# budgets count from the mean clock arrival over the top's own registers, which
# sign-off takes with the partitions as views, while this session also counts
# the partitions' registers and the SRAM clock pins into that mean.
proc port_path {path} {
  foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[get_property $end is_port]} {
      return 1
    }
  }
  return 0
}

set path_cap 2000
set missed 0
foreach {delay kind} {max setup min hold} {
  set paths [find_timing_paths -path_delay $delay -group_path_count $path_cap -endpoint_path_count 1 -sort_by_slack]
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
  set internal {}
  set port {}
  foreach path $paths {
    if {[port_path $path]} {
      if {$port eq {}} { set port $path }
    } elseif {$internal eq {}} {
      set internal $path
    }
    if {$internal ne {} && $port ne {}} break
  }
  if {$internal eq {}} {
    fail "$kind: no path between registers and macros among the $path_cap worst in mode $mode at $corner"
  }
  set slack [get_property $internal slack]
  set line [format "%s %s %s worst slack %.3f ns, %s -> %s" $mode $corner $kind $slack \
    [get_full_name [get_property $internal startpoint]] [get_full_name [get_property $internal endpoint]]]
  if {$slack < 0} {
    incr missed
    puts "FAIL $line"
  } else {
    puts "PASS $line"
  }
  if {$port ne {}} {
    puts [format "note: %s %s %s worst port path %.3f ns, %s -> %s, judged by sign-off" $mode $corner $kind \
      [get_property $port slack] [get_full_name [get_property $port startpoint]] [get_full_name [get_property $port endpoint]]]
  }
}
if {$stage eq "placed"} {
  puts "note: $mode $corner timed on the placed netlists with ideal clocks and no wire parasitics"
} else {
  puts "note: $mode $corner netlists and parasitics: $source_note"
}
exit [expr {$missed > 0}]
