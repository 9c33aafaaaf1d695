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

# The scan_en budget counts from the mean clk_test arrival. Here that mean
# also takes in the partitions' registers and the SRAM clock pins, while
# sign-off and the hand-off constraints take the top's own registers only, so
# the scan_en port paths are judged by sign-off.
if {$mode eq "capture"} {
  set scan_en_basis [format "judged by sign-off, whose budget counts from the mean clk_test arrival at the top's own\
    registers, where this session's mean (%.3f ns) also takes in the partitions' registers and the SRAM clock pins"\
    [mean_clock_arrival clk_test]]
}

# Failing endpoints are sorted by kind. A register's tree is the root
# multiplexer that it hangs from, so the kinds read the same in every mode.
lassign [clock_trees] -> tree_of
set crossing_kinds {clk_bb->clk_mac clk_mac->clk_bb clk_ring->clk_bb clk_bb->clk_ring}
set kinds [concat $crossing_kinds {top->partition partition->top {SRAM pins} {scan_en tree} other}]
set sram_pattern RM_IHPSG13_*

proc level_of {cell} {
  expr {[regexp {^u_canceller[0-9]/} $cell] ? "partition" : "top"}
}

proc tree_pair {start_cell end_cell} {
  global tree_of
  set pair {}
  foreach cell [list $start_cell $end_cell] {
    lappend pair [expr {[dict exists $tree_of $cell] ? [join [dict get $tree_of $cell] +] : "none"}]
  }
  join $pair ->
}

proc path_kind {start end} {
  global crossing_kinds sram_pattern
  if {[get_property $start is_port]} {
    return [expr {[get_full_name $start] eq "scan_en" ? "scan_en tree" : "other"}]
  }
  if {[get_property $end is_port]} {
    return other
  }
  set start_cell [get_cells -of_objects $start]
  set end_cell [get_cells -of_objects $end]
  foreach cell [list $start_cell $end_cell] {
    if {[string match $sram_pattern [get_property $cell ref_name]]} {
      return "SRAM pins"
    }
  }
  set start_name [get_full_name $start_cell]
  set end_name [get_full_name $end_cell]
  set start_level [level_of $start_name]
  set end_level [level_of $end_name]
  if {$start_level ne $end_level} {
    return "$start_level->$end_level"
  }
  set pair [tree_pair $start_name $end_name]
  return [expr {$pair in $crossing_kinds ? $pair : "other"}]
}

# A path object lives only until the next path search, so every search is
# read out at once into slack, start and end.
proc find_paths {args} {
  lmap path [find_timing_paths {*}$args] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "slack $slack is not a number"
    }
    list $slack [get_property $path startpoint] [get_property $path endpoint]
  }
}

# Setup here includes recovery and hold includes removal, as the timer groups them.
# Paths from an input port or to an output port are reported, not judged: their
# budgets count from the mean clock arrival over the top's own registers, which
# sign-off takes with the partitions as views, while this session also counts
# the partitions' registers and the SRAM clock pins into that mean.
proc port_path {path} {
  lassign $path slack start end
  expr {[get_property $start is_port] || [get_property $end is_port]}
}

proc path_text {path} {
  lassign $path slack start end
  format "%.3f ns, %s -> %s" $slack [get_full_name $start] [get_full_name $end]
}

proc count_failing {paths} {
  set count 0
  foreach path $paths {
    if {[lindex $path 0] < 0} {
      incr count
    }
  }
  return $count
}

set path_cap 100000
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_*lgcp_*"]
set near_slack 0.3
set listed_per_kind 20
set kind_report ""
set missed 0
foreach {delay kind} {max setup min hold} {
  set paths [find_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $kind paths in mode $mode at $corner"
  }
  set worst [lindex $paths 0 0]
  set total [dict get $worst_slack $delay]
  if {abs($total - $worst) > 0.001} {
    fail "$kind: worst path slack $worst and worst slack $total disagree"
  }
  set port {}
  foreach path $paths {
    if {[port_path $path]} {
      set port $path
      break
    }
  }

  # worst path between registers and macros, judged, the clock gates'
  # enables counted among the registers' ends
  set internal [find_paths -from [all_registers] -to [concat [all_registers] $clock_gates] -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $internal] == 0} {
    fail "$kind: no path between registers and macros in mode $mode at $corner"
  }
  set internal [lindex $internal 0]
  set slack [lindex $internal 0]
  if {$slack < $worst - 0.001 || (![port_path [lindex $paths 0]] && abs($slack - $worst) > 0.001)} {
    fail "$kind: worst register path [path_text $internal] disagrees with the worst path [path_text [lindex $paths 0]]"
  }
  set line "$mode $corner $kind worst slack [path_text $internal]"
  if {$slack < 0} {
    incr missed
    puts "FAIL $line"
  } else {
    puts "PASS $line"
  }
  if {$port ne {}} {
    puts "note: $mode $corner $kind worst port path [path_text $port], judged by sign-off"
  }

  # In capture scan_en is a timed input, and its tree to every scan flop and
  # clock gate must show up here.
  if {$mode eq "capture"} {
    set scan_paths [find_paths -from [get_ports scan_en] -path_delay $delay \
      -group_path_count $path_cap -endpoint_path_count 1 -sort_by_slack]
    if {[llength $scan_paths] == 0} {
      puts "FAIL $mode $corner $kind: no scan_en endpoint is timed"
      incr missed
    } else {
      if {[llength $scan_paths] >= $path_cap} {
        fail "$kind: scan_en reaches $path_cap endpoints or more"
      }
      puts "note: $mode $corner $kind scan_en: [llength $scan_paths] endpoints timed,\
        [count_failing $scan_paths] failing, worst [path_text [lindex $scan_paths 0]], $scan_en_basis"
    }
  }

  # Every endpoint within near_slack of failing is sorted by kind, each by its
  # worst path, so that the margin of each kind shows as well as its misses.
  set ranked [find_paths -path_delay $delay -slack_max $near_slack -group_path_count $path_cap \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ranked] >= $path_cap} {
    fail "$kind: $path_cap endpoints or more within $near_slack ns"
  }
  set by_kind {}
  foreach path $ranked {
    lassign $path slack start end
    dict lappend by_kind [path_kind $start $end] $path
  }
  set internal_count [count_failing [find_paths -from [all_registers] -to [all_registers] -path_delay $delay \
    -slack_max 0 -group_path_count $path_cap -endpoint_path_count 1]]
  set counts {}
  foreach name $kinds {
    if {[dict exists $by_kind $name]} {
      set list [dict get $by_kind $name]
      lappend counts [format "%s %d (worst %.3f)" $name [count_failing $list] [lindex $list 0 0]]
    } else {
      lappend counts "$name 0"
    }
  }
  set failing_count [count_failing $ranked]
  puts "note: $mode $corner $kind failing endpoints $failing_count, $internal_count between registers and macros;\
    by worst path: [join $counts {, }]"

  append kind_report "\n$kind endpoints within $near_slack ns of failing, $mode $corner: [llength $ranked],\
    $failing_count failing, $internal_count failing between registers and macros\n"
  foreach name $kinds {
    if {![dict exists $by_kind $name]} continue
    set list [dict get $by_kind $name]
    append kind_report "  $name: [llength $list] endpoints, [count_failing $list] failing, worst $listed_per_kind\n"
    foreach path [lrange $list 0 [expr {$listed_per_kind - 1}]] {
      lassign $path slack start end
      set trees ""
      if {![get_property $start is_port] && ![get_property $end is_port]} {
        set trees " ([tree_pair [get_full_name [get_cells -of_objects $start]] [get_full_name [get_cells -of_objects $end]]])"
      }
      append kind_report "    [path_text $path]$trees\n"
    }
  }
}

set report [open $::env(FLAT_REPORT) w]
puts $report "flat timing of $level, mode $mode, corner $corner, $leaf_count cells, $source_note"
if {$stage eq "placed"} {
  puts $report "placed netlists: ideal clocks and no wire parasitics, so figures are estimates"
}
close $report
report_checks -path_delay max -group_path_count 5 -digits 3 >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -digits 3 >> $::env(FLAT_REPORT)
set report [open $::env(FLAT_REPORT) a]
puts -nonewline $report $kind_report
close $report

if {$stage eq "placed"} {
  puts "note: $mode $corner timed on the placed netlists with ideal clocks and no wire parasitics"
} else {
  puts "note: $mode $corner netlists and parasitics: $source_note"
}
exit [expr {$missed > 0}]
