# clock latency, spread and related-clock offsets at register clock pins

# Latency of each rising-edge register clock pin of a clock, by corner, midway
# between early and late, from the sign-off helper that the constraints source.
proc clock_leaf_latencies {clock} {
  return [::clock_arrival::sinks $clock]
}

proc clock_leaf_figures {clock corner} {
  set leaves [clock_leaf_latencies $clock]
  if {![dict exists $leaves $corner]} {
    return {}
  }
  set times [dict values [dict get $leaves $corner]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list count [llength $times] min [tcl::mathfunc::min {*}$times] \
    max [tcl::mathfunc::max {*}$times] mean $mean]
}

# Writes one line per clock and corner, and the offsets of the related pairs.
proc report_clock_figures {stage corners} {
  global results related_clocks
  set report [open $results/$stage.clocks.rpt w]
  puts $report [format "%-9s %-5s %6s %8s %8s %8s %8s" clock corner leaves min_ns max_ns mean_ns spread]
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    foreach corner $corners {
      set figures [clock_leaf_figures $clock $corner]
      if {$figures eq {}} continue
      set line [format "%-9s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner [dict get $figures count] \
        [dict get $figures min] [dict get $figures max] [dict get $figures mean] \
        [expr {[dict get $figures max] - [dict get $figures min]}]]
      puts $report $line
      puts "clock $line"
    }
  }
  foreach {lead follower low high} $related_clocks {
    foreach corner $corners {
      set first [clock_leaf_figures $lead $corner]
      set second [clock_leaf_figures $follower $corner]
      if {$first eq {} || $second eq {}} continue
      set offset [expr {[dict get $second mean] - [dict get $first mean]}]
      set line [format "%s after %s at %s: %.3f ns (window %.2f to %.2f)" $follower $lead $corner $offset $low $high]
      puts $report $line
      puts "clock $line"
    }
  }
  puts $report ""
  close $report
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
    with_output_to_variable skew {report_clock_skew {*}$scene -digits 3}
    with_output_to_variable latency {report_clock_latency {*}$scene -digits 3}
    set report [open $results/$stage.clocks.rpt a]
    puts $report "corner $corner\n$skew\n$latency"
    close $report
  }
}

# setup and hold per corner, one summary line each
proc report_slack_figures {stage corners} {
  global results
  set summary [open $results/$stage.slack.rpt w]
  foreach corner $corners {
    foreach {delay kind} {max setup min hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
      # one path a group, so the worst is the least over the groups
      if {[llength $corners] > 1} {
        set worst none
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq "none" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      set line [format "%s %s %s worst %s ns" $stage $corner $kind $worst]
      puts $line
      puts $summary $line
    }
  }
  foreach {delay kind} {max setup min hold} {
    set line [format "%s %s tns %.3f ns" $stage $kind [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
    puts $line
    puts $summary $line
  }
  close $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/$stage.limits.rpt
}
