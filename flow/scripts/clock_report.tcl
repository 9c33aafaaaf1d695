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

# Rising arrival of a clock at a pin or port, midway between early and late.
proc clock_arrival {clock object corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $object]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $object]"
  }
  return [expr {($early + $late) / 2}]
}

# Registers and other sinks behind a clock gate, through the buffers and
# inverters of its branch, by pin name.
proc gated_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] ||
          [string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $sinks
}

# Each clock gate's branch against the free leaves of its own clock, by
# corner: the branch's own insertion after the gate's clock pin, and the mean,
# earliest and latest of its registers against the mean of the leaves that no
# gate drives.
proc gated_branch_figures {corners} {
  set block [ord::get_db_block]
  set pattern [expr {[info exists ::clock_gate_master] ? $::clock_gate_master : {sg13g2_*lgcp_*}}]
  set times {}
  set owner {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict for {corner pins} [clock_leaf_latencies $name] {
      dict for {pin time} $pins {
        set key [string map {\\ {}} [get_full_name $pin]]
        dict set times $corner $key $time
        dict set owner $key $name
      }
    }
  }
  set branches {}
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    # The database escapes brackets in names, and the timer does not.
    set sinks [lmap pin [gated_sinks $inst] {
      set key [string map {\\ {}} $pin]
      expr {[dict exists $owner $key] ? $key : [continue]}
    }]
    if {[llength $sinks] == 0} continue
    dict set branches [$inst getName] $sinks
    foreach pin $sinks {
      dict set gated $pin [$inst getName]
    }
  }
  set free {}
  foreach corner $corners {
    dict for {pin time} [dict get $times $corner] {
      if {![dict exists $gated $pin]} {
        dict lappend free [dict get $owner $pin] $corner $time
      }
    }
  }
  set figures {}
  dict for {gate sinks} $branches {
    set clock [dict get $owner [lindex $sinks 0]]
    dict set figures $gate clock $clock
    dict set figures $gate sinks [llength $sinks]
    foreach corner $corners {
      set leaves [lmap {leaf_corner time} [dict get $free $clock] {expr {$leaf_corner eq $corner ? $time : [continue]}}]
      set free_mean [expr {[tcl::mathop::+ {*}$leaves] / [llength $leaves]}]
      set offsets [lmap pin $sinks {expr {[dict get $times $corner $pin] - $free_mean}}]
      set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      set branch [expr {$mean + $free_mean - [clock_arrival $clock [get_pins [string map {[ \\[ ] \\]} $gate/CLK]] $corner]}]
      dict set figures $gate $corner [list branch $branch mean $mean min [tcl::mathfunc::min {*}$offsets] \
        max [tcl::mathfunc::max {*}$offsets] free $free_mean free_count [llength $leaves]]
    }
  }
  return $figures
}

# The table of the branches, and one line per clock and corner with the branch
# whose mean lies farthest from the free leaves' mean.
proc report_gated_branches {stage corners} {
  global results
  set figures [gated_branch_figures $corners]
  set report [open $results/$stage.gated.rpt w]
  puts $report [format "%-48s %-8s %5s %-5s %8s %8s %8s %8s" gate clock sinks corner branch_ns mean_ns min_ns max_ns]
  set worst {}
  set counts {}
  dict for {gate entry} $figures {
    set clock [dict get $entry clock]
    dict incr counts $clock
    foreach corner $corners {
      set line [dict get $entry $corner]
      puts $report [format "%-48s %-8s %5d %-5s %8.3f %8.3f %8.3f %8.3f" $gate $clock [dict get $entry sinks] $corner \
        [dict get $line branch] [dict get $line mean] [dict get $line min] [dict get $line max]]
      if {![dict exists $worst $clock $corner] || abs([dict get $line mean]) > abs([lindex [dict get $worst $clock $corner] 1])} {
        dict set worst $clock $corner [list $gate [dict get $line mean] [dict get $line free_count] [dict get $line free]]
      }
    }
  }
  puts $report ""
  dict for {clock by_corner} $worst {
    dict for {corner found} $by_corner {
      lassign $found gate mean count free_mean
      set line [format "%s %s: %d gated branches, farthest %s at %+.3f ns from the mean of %d free leaves (%.3f ns)" \
        $clock $corner [dict get $counts $clock] $gate $mean $count $free_mean]
      puts $report $line
      puts "clock gated $line"
    }
  }
  close $report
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
