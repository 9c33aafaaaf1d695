# related-clock arrival spread, skew and insertion delay of the flat design at one corner

set check_name clock-spread
source [file join [file dirname [info script]] flat_design.tcl]

set related {clk_mac clk_conv clk_bb}
set insertion_limit {clk_mac 4.6 clk_conv 5.0 clk_bb 5.0}
set skew_limit 0.8
set spread_limit 0.8
set tree_fanout 64
# clock pins of each partition after its clk_mac pin, ns, a mode
set pin_windows {
  func  {clk_bb -0.10 0.20}
  shift {clk_bb -0.45 0.05 clk_ring -0.45 0.10}
}
set partition_pattern {u_canceller[0-9]}
set endpoint_cap 100000

set_propagated_clock [all_clocks]

# Arrival of a clock at a sink, midway between early and late as sign-off
# takes it for port budgets, and the late one for insertion.
proc sink_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [list [expr {($late + $early) / 2}] $late]
}

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] {get_name $clock}
}

# Each partition's clock pins against its clk_mac pin, at the first cells
# inside that the pins drive.
proc pin_arrival {instance port} {
  set times {}
  foreach pin [get_pins -of_objects [get_nets $instance/$port] -filter "direction == input"] {
    if {![string match "$instance/*" [get_full_name $pin]] || [get_property $pin is_hierarchical]} continue
    lappend times [lindex [sink_arrival $pin] 0]
  }
  if {[llength $times] == 0} {
    fail "no cell inside $instance on its $port pin"
  }
  return [tcl::mathfunc::min {*}$times]
}

proc judge_pin_windows {} {
  global pin_windows mode corner
  set instances [lsort [lmap cell [get_cells -filter "ref_name == ics_canceller"] {get_full_name $cell}]]
  if {[llength $instances] != 4} {
    fail "expected four partition instances, found [llength $instances]"
  }
  foreach instance $instances {
    set reference [pin_arrival $instance clk_mac]
    foreach {port low high} [dict get $pin_windows $mode] {
      set offset [expr {[pin_arrival $instance $port] - $reference}]
      judge [expr {$offset >= $low && $offset <= $high}] \
        [format "%s %s %s %s pin %+.3f ns after clk_mac pin, window %+.2f to %+.2f" \
          $mode $corner $instance $port $offset $low $high]
    }
  }
}

set missed 0
proc judge {ok line} {
  global missed report
  if {$ok} {
    puts "PASS $line"
  } else {
    incr missed
    puts "FAIL $line"
  }
  puts $report $line
}

# In shift one clock, clk_test, reaches every pin, so only the partitions'
# pin windows apply.
if {$mode eq "shift"} {
  set report [open $::env(FLAT_REPORT) w]
  puts $report "partition clock pins of ics_top, shift, corner $corner, $source_note"
  judge_pin_windows
  close $report
  puts "note: shift $corner netlists and parasitics: $source_note"
  exit [expr {$missed > 0}]
}

# Sinks are the rising-edge registers and the SRAMs' clock pins of each
# clock. The dividers sit at the root of clk_mac ahead of the clock
# multiplexers, and clock gates and the scan chains' lockup latches drive or
# pass clocks, so none of them is a sink.
set divider_pattern {*clock_generator*.u_divider.*}
set sinks {}
foreach clock $related {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match $divider_pattern [get_full_name $cell]]} continue
    if {$clock ni [clock_names $pin]} continue
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      dict lappend sinks $clock $pin
    }
  }
}
foreach clock $related {
  if {![dict exists $sinks $clock]} {
    fail "no sinks of $clock"
  }
}

# A register clock net that still drives many sinks means the tree was never
# built, and every figure below would be that of an ideal net.
foreach clock $related {
  set loads {}
  foreach pin [dict get $sinks $clock] {
    dict incr loads [get_full_name [get_nets -of_objects $pin]]
  }
  set crowded [lsort -integer -decreasing -stride 2 -index 1 $loads]
  lassign [lrange $crowded 0 1] net count
  if {$count > $tree_fanout} {
    fail "no clock tree: $clock net $net drives $count sinks ($stage netlists)"
  }
}

# Launch clock pins of the launching clock's registers in the fan-in of an
# endpoint, so that the spread covers every cross-ratio path and not only the
# worst one of each endpoint.
proc launch_pins {endpoint clock} {
  global sink_set
  set pins {}
  foreach start [get_fanin -to $endpoint -flat -startpoints_only] {
    foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
      if {[dict exists $sink_set $clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

# cross-ratio pairs
# The timer has crashed on a fan-in search after arrivals were read, so the
# pairs are all collected first.
set sink_set {}
dict for {clock pins} $sinks {
  foreach pin $pins {
    dict set sink_set $clock $pin 1
  }
}
set pairs {}
set endpoint_counts {}
set scan_only 0
foreach launch $related {
  foreach capture $related {
    if {$launch eq $capture} continue
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count $endpoint_cap -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] >= $endpoint_cap} {
      fail "$launch to $capture has $endpoint_cap endpoints or more"
    }
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      set capture_pin [get_property $path endpoint_clock_pin]
      if {![dict exists $sink_set $capture $capture_pin]} {
        fail "endpoint [get_full_name $endpoint] is clocked at [get_full_name $capture_pin], which is no sink of $capture"
      }
      set starts [launch_pins $endpoint $launch]
      if {[llength $starts] == 0} {
        # A scan data input reached only from a lockup latch carries no
        # function while scan_en is held low, so it is counted and left out.
        if {[get_property $endpoint lib_pin_name] eq "SCD"} {
          incr scan_only
          continue
        }
        fail "no $launch register found in the fan-in of [get_full_name $endpoint]"
      }
      lappend pairs [list $launch $starts $capture $capture_pin]
    }
    dict set endpoint_counts "$launch to $capture" [llength $paths]
  }
}
if {[llength $pairs] == 0} {
  fail "no cross-ratio paths among $related"
}

set report [open $::env(FLAT_REPORT) w]
puts $report "clock spread of ics_top, corner $corner, $leaf_count cells, $source_note, propagated clocks"
if {$stage eq "placed"} {
  puts $report "placed netlists: no wire parasitics, so figures are estimates"
}
dict for {pair count} $endpoint_counts {
  puts $report "$pair: $count cross-ratio endpoints"
}
puts $report "$scan_only scan data inputs reached only from lockup latches, left out"

# insertion delay and skew per clock
set arrival {}
foreach clock $related {
  set latest ""
  set earliest ""
  set insertion ""
  foreach pin [dict get $sinks $clock] {
    lassign [sink_arrival $pin] mean late
    dict set arrival $pin $mean
    if {$latest eq "" || $mean > [lindex $latest 0]} { set latest [list $mean $pin] }
    if {$earliest eq "" || $mean < [lindex $earliest 0]} { set earliest [list $mean $pin] }
    if {$insertion eq "" || $late > [lindex $insertion 0]} { set insertion [list $late $pin] }
  }
  set limit [dict get $insertion_limit $clock]
  judge [expr {[lindex $insertion 0] <= $limit}] [format "%s %s insertion %.3f ns, limit %.1f, at %s (%d sinks)" \
    $corner $clock [lindex $insertion 0] $limit [get_full_name [lindex $insertion 1]] [llength [dict get $sinks $clock]]]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  judge [expr {$skew <= $skew_limit}] [format "%s %s skew %.3f ns, limit %.1f, %s at %.3f to %s at %.3f" \
    $corner $clock $skew $skew_limit [get_full_name [lindex $earliest 1]] [lindex $earliest 0] \
    [get_full_name [lindex $latest 1]] [lindex $latest 0]]
}

# worst arrival difference over the cross-ratio pairs, for the whole design
# and for the endpoints inside each partition instance
proc owner {pin} {
  global partition_pattern
  set name [get_full_name $pin]
  set first [lindex [split $name /] 0]
  return [expr {[regexp "^${partition_pattern}\$" $first] ? $first : "top"}]
}

set worst {}
foreach pair $pairs {
  lassign $pair launch starts capture capture_pin
  set where [owner $capture_pin]
  foreach start $starts {
    set difference [expr {abs([dict get $arrival $capture_pin] - [dict get $arrival $start])}]
    foreach key [list all $where] {
      if {![dict exists $worst $key] || $difference > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $difference $launch $start $capture $capture_pin]
      }
    }
  }
}
lassign [dict get $worst all] difference launch start capture capture_pin
judge [expr {$difference <= $spread_limit}] [format "%s related spread %.3f ns, limit %.1f, %s at %s to %s at %s (%d cross-ratio endpoints)" \
  $corner $difference $spread_limit $launch [get_full_name $start] $capture [get_full_name $capture_pin] [llength $pairs]]
foreach key [lsort [dict keys $worst]] {
  if {$key eq "all"} continue
  lassign [dict get $worst $key] difference launch start capture capture_pin
  judge [expr {$difference <= $spread_limit}] [format "%s related spread in %s %.3f ns, limit %.1f, %s at %s to %s at %s" \
    $corner $key $difference $spread_limit $launch [get_full_name $start] $capture [get_full_name $capture_pin]]
}

judge_pin_windows
close $report

if {$stage eq "placed"} {
  puts "note: $corner measured on the placed netlists without wire parasitics"
} else {
  puts "note: $corner netlists and parasitics: $source_note"
}
exit [expr {$missed > 0}]
