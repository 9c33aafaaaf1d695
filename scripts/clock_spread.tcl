# related-clock arrival spread, skew and insertion delay of the flat design at one corner

set check_name clock-spread
source [file join [file dirname [info script]] flat_design.tcl]

set related {clk_mac clk_conv clk_bb}
set insertion_limit {clk_mac 4.6 clk_conv 5.0 clk_bb 5.0}
set skew_limit 0.8
set spread_limit 0.8
set tree_fanout 64
set partition_pattern {u_canceller[0-9]}
set endpoint_cap 100000

# clock pins of each partition after a reference pin of the same instance, ns,
# a mode: pin, reference, corner (* for both), window. In the test modes
# clk_test reaches the divided roots without the dividers' delay, so the
# clk_bb window is given per corner, and clk_ring is held to the clk_bb pin.
set pin_windows {
  func    {clk_bb clk_mac * -0.10 0.20}
  shift   {clk_bb clk_mac slow -0.50 -0.10 clk_bb clk_mac fast -0.35 0.00 clk_ring clk_bb * -0.10 0.20}
  capture {clk_bb clk_mac slow -0.50 -0.10 clk_bb clk_mac fast -0.35 0.00 clk_ring clk_bb * -0.10 0.20}
}
if {[info exists ::env(CLOCK_PIN_WINDOWS)]} {
  set pin_windows $::env(CLOCK_PIN_WINDOWS)
  puts "note: partition pin windows from CLOCK_PIN_WINDOWS, $pin_windows"
}
if {![dict exists $pin_windows $mode]} {
  fail "no partition pin windows for mode $mode"
}
set corner_windows {}
foreach {port reference window_corner low high} [dict get $pin_windows $mode] {
  if {![string is double -strict $low] || ![string is double -strict $high] || $low > $high
      || $reference eq "" || $window_corner eq ""} {
    fail "pin window of $port not understood: $reference $window_corner $low $high"
  }
  if {$window_corner eq "*" || $window_corner eq $corner} {
    lappend corner_windows $port $reference $low $high
  }
}
if {[llength $corner_windows] == 0} {
  fail "no partition pin window for mode $mode at corner $corner"
}

set_propagated_clock [all_clocks]

# Arrival of a clock at a sink, midway between early and late as sign-off
# takes it for port budgets, and the late one for insertion. A sink on the
# falling edge counts from that edge, on whichever transition its pin makes
# then.
proc sink_arrival {pin {edge_time 0}} {
  set transitions [expr {$edge_time == 0 ? "rise" : "rise fall"}]
  foreach transition $transitions {
    set late [get_property $pin arrival_max_$transition]
    set early [get_property $pin arrival_min_$transition]
    if {![string is double -strict $late] || ![string is double -strict $early]} continue
    if {$edge_time == 0 || $early >= $edge_time} {
      return [list [expr {($late + $early) / 2 - $edge_time}] [expr {$late - $edge_time}]]
    }
  }
  fail "no clock arrival at [get_full_name $pin]"
}

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] {get_name $clock}
}

# Sinks are the edge-triggered registers and the SRAMs' clock pins of a
# clock, each with the time of the edge that it takes. The dividers sit at
# the root of clk_mac ahead of the clock multiplexers, and clock gates and
# the scan chains' lockup latches drive or pass clocks, so none of them is a
# sink.
set divider_pattern {*clock_generator*.u_divider.*}
set clock_gate_cells {sg13g2_*lgcp_*}
proc clock_sinks {clock edges} {
  global divider_pattern
  set sinks {}
  foreach edge $edges {
    set edge_time 0.0
    if {$edge eq "fall"} {
      # The clock's own waveform is in seconds.
      set waveform [[get_clocks $clock] waveform]
      set period [get_property [get_clocks $clock] period]
      if {![string is double -strict [lindex $waveform 1]]} {
        fail "waveform of $clock not understood: $waveform"
      }
      set edge_time [expr {[lindex $waveform 1] * 1e9}]
      if {$edge_time <= 0 || $edge_time >= $period} {
        fail "waveform of $clock not understood: $waveform"
      }
    }
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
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
        dict set sinks $pin $edge_time
      }
    }
  }
  if {[dict size $sinks] == 0} {
    fail "no sinks of $clock"
  }
  return $sinks
}

# A register clock net that still drives many sinks means the tree was never
# built, and every figure below would be that of an ideal net.
proc check_tree {clock pins} {
  global tree_fanout stage
  set loads {}
  foreach pin $pins {
    dict incr loads [get_full_name [get_nets -of_objects $pin]]
  }
  set crowded [lsort -integer -decreasing -stride 2 -index 1 $loads]
  lassign [lrange $crowded 0 1] net count
  if {$count > $tree_fanout} {
    fail "no clock tree: $clock net $net drives $count sinks ($stage netlists)"
  }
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
  global corner_windows mode corner
  set instances [lsort [lmap cell [get_cells -filter "ref_name == ics_canceller"] {get_full_name $cell}]]
  if {[llength $instances] != 4} {
    fail "expected four partition instances, found [llength $instances]"
  }
  foreach instance $instances {
    set arrivals {}
    foreach {port reference low high} $corner_windows {
      foreach pin [list $port $reference] {
        if {![dict exists $arrivals $pin]} {
          dict set arrivals $pin [pin_arrival $instance $pin]
        }
      }
    }
    if {$mode ne "func" && [dict exists $arrivals clk_mac]} {
      note [format "%s %s %s clk_mac pin at %.3f ns" $mode $corner $instance [dict get $arrivals clk_mac]]
    }
    foreach {port reference low high} $corner_windows {
      set offset [expr {[dict get $arrivals $port] - [dict get $arrivals $reference]}]
      judge [expr {$offset >= $low && $offset <= $high}] \
        [format "%s %s %s %s pin %+.3f ns after %s pin, window %+.2f to %+.2f" \
          $mode $corner $instance $port $offset $reference $low $high]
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

proc note {line} {
  global report
  puts "note: $line"
  puts $report $line
}

proc owner {pin} {
  global partition_pattern
  set name [get_full_name $pin]
  set first [lindex [split $name /] 0]
  return [expr {[regexp "^${partition_pattern}\$" $first] ? $first : "top"}]
}

# data inputs of a register but the scan ones
proc functional_inputs {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {SCD SCE}} continue
    if {[sta::is_clock $pin]} continue
    lappend pins $pin
  }
  return $pins
}

# In shift and capture one clock, clk_test, reaches every pin along the trees
# of all four roots. The partitions' pin windows apply, clk_test skew is held
# to the specification's figure, and the clk_ring registers are held close to
# the clk_bb registers that they exchange data with.
if {$mode ne "func"} {
  set test_clock clk_test
  set exchange_limit 0.25

  set report [open $::env(FLAT_REPORT) w]
  puts $report "partition clock pins and $test_clock tree of $level, $mode, corner $corner, $leaf_count cells, $source_note"

  # sinks and their trees
  # The timer has crashed on a fan-in search after arrivals were read, so
  # the sinks and the pairs below are collected before any arrival. A
  # two-port SRAM has a clock pin on each of two trees and takes no part in
  # the pairs; a single-port SRAM's one pin is on clk_mac and no ring register
  # exchanges data with it.
  set test_sinks [clock_sinks $test_clock {rise fall}]
  check_tree $test_clock [dict keys $test_sinks]
  lassign [clock_trees] tree_of
  set sink_of {}
  set sink_count {}
  dict for {pin edge_time} $test_sinks {
    set name [get_full_name $pin]
    set cell [get_full_name [get_cells -of_objects $pin]]
    dict incr sink_count $cell
    if {[dict exists $tree_of $name]} {
      dict set sink_of $cell [list $pin [dict get $tree_of $name]]
    }
  }
  dict for {cell count} $sink_count {
    if {$count > 1} {
      dict unset sink_of $cell
    }
  }

  # clk_ring registers and the registers that they exchange data with
  # Pairs are found through the functional inputs alone, so they are the same
  # in shift, where scan_en selects the scan inputs, as in capture.
  set pairs {}
  dict for {name sink} $sink_of {
    lassign $sink ring_pin tree
    if {$tree ne "clk_ring"} continue
    set cell [get_cells -of_objects $ring_pin]
    set partners {}
    foreach input [functional_inputs $cell] {
      foreach start [get_fanin -to $input -flat -startpoints_only] {
        if {[get_property $start is_port]} continue
        lappend partners [get_full_name [get_cells -of_objects $start]]
      }
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      foreach end [get_fanout -from $output -flat -endpoints_only] {
        if {[get_property $end is_port] || [get_property $end lib_pin_name] in {SCD SCE}} continue
        lappend partners [get_full_name [get_cells -of_objects $end]]
      }
    }
    foreach partner [lsort -unique $partners] {
      if {![dict exists $sink_of $partner]} continue
      lassign [dict get $sink_of $partner] partner_pin partner_tree
      if {$partner_tree ne "clk_ring"} {
        dict set pairs [list $ring_pin $partner_pin] $partner_tree
      }
    }
  }

  judge_pin_windows

  # insertion and skew
  set arrival {}
  set total 0.0
  set earliest ""
  set latest ""
  set insertion ""
  set falling 0
  dict for {pin edge_time} $test_sinks {
    lassign [sink_arrival $pin $edge_time] mean late
    if {$edge_time > 0} {
      incr falling
    }
    dict set arrival $pin $mean
    set total [expr {$total + $mean}]
    if {$latest eq "" || $mean > [lindex $latest 0]} { set latest [list $mean $pin] }
    if {$earliest eq "" || $mean < [lindex $earliest 0]} { set earliest [list $mean $pin] }
    if {$insertion eq "" || $late > [lindex $insertion 0]} { set insertion [list $late $pin] }
  }
  set count [dict size $test_sinks]
  note [format "%s %s %s insertion %.3f / %.3f / %.3f ns min / mean / max over %d sinks (%d on the falling edge),\
    latest late arrival %.3f at %s" $mode $corner $test_clock [lindex $earliest 0] [expr {$total / $count}] \
    [lindex $latest 0] $count $falling [lindex $insertion 0] [get_full_name [lindex $insertion 1]]]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  judge [expr {$skew <= $skew_limit}] [format "%s %s %s skew %.3f ns, limit %.1f, %s at %.3f to %s at %.3f" \
    $mode $corner $test_clock $skew $skew_limit [get_full_name [lindex $earliest 1]] [lindex $earliest 0] \
    [get_full_name [lindex $latest 1]] [lindex $latest 0]]

  # Each pair counts where both registers sit; a pair across the partition
  # edge counts apart. The ring exchanges data with clk_bb, and only that
  # spread is judged; any other exchange is reported.
  set groups {}
  dict for {pair partner_tree} $pairs {
    lassign $pair ring_pin partner_pin
    set ring_owner [owner $ring_pin]
    set partner_owner [owner $partner_pin]
    set where [expr {$ring_owner eq $partner_owner ? $ring_owner : "$ring_owner/$partner_owner"}]
    dict lappend groups [list $where $partner_tree] \
      [list [expr {[dict get $arrival $ring_pin] - [dict get $arrival $partner_pin]}] $ring_pin $partner_pin]
  }
  foreach instance {u_canceller0 u_canceller1 u_canceller2 u_canceller3} {
    if {![dict exists $groups [list $instance clk_bb]]} {
      fail "no clk_ring register in $instance found to exchange data with a clk_bb register"
    }
  }
  foreach group [lsort [dict keys $groups]] {
    lassign $group where partner_tree
    set list [lsort -real -index 0 [dict get $groups $group]]
    lassign [lindex $list 0] low low_ring low_partner
    lassign [lindex $list end] high high_ring high_partner
    set ring_leaves [llength [lsort -unique [lmap entry $list {lindex $entry 1}]]]
    set partner_leaves [llength [lsort -unique [lmap entry $list {lindex $entry 2}]]]
    if {abs($low) > abs($high)} {
      lassign [list $low $low_ring $low_partner] difference ring_pin partner_pin
    } else {
      lassign [list $high $high_ring $high_partner] difference ring_pin partner_pin
    }
    set spread [format "%s %s %s clk_ring to %s spread %.3f ns" $mode $corner $where $partner_tree [expr {abs($difference)}]]
    set detail [format "clk_ring leaves %+.3f to %+.3f ns after their %s leaves, worst %s to %s (%d pairs, %d clk_ring and %d %s leaves)" \
      $low $high $partner_tree [get_full_name $ring_pin] [get_full_name $partner_pin] \
      [llength $list] $ring_leaves $partner_leaves $partner_tree]
    if {$partner_tree eq "clk_bb"} {
      judge [expr {abs($difference) <= $exchange_limit}] [format "%s, limit %.2f, %s" $spread $exchange_limit $detail]
    } else {
      note "$spread, not judged, $detail"
    }
  }
  close $report

  if {$stage eq "placed"} {
    puts "note: $mode $corner measured on the placed netlists without wire parasitics"
  } else {
    puts "note: $mode $corner netlists and parasitics: $source_note"
  }
  exit [expr {$missed > 0}]
}

# sinks of each related clock
set sinks {}
foreach clock $related {
  dict set sinks $clock [dict keys [clock_sinks $clock rise]]
  check_tree $clock [dict get $sinks $clock]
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
      # A clock gate's enable is captured at the gate's own clock pin, which
      # is no register sink but takes the crossing all the same.
      set gate_enable [expr {[get_property $endpoint lib_pin_name] eq "GATE"
        && [string match $clock_gate_cells [get_property [get_cells -of_objects $capture_pin] ref_name]]}]
      if {![dict exists $sink_set $capture $capture_pin] && !$gate_enable} {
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
puts $report "clock spread of $level, corner $corner, $leaf_count cells, $source_note, propagated clocks"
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
set worst {}
foreach pair $pairs {
  lassign $pair launch starts capture capture_pin
  set where [owner $capture_pin]
  if {![dict exists $arrival $capture_pin]} {
    dict set arrival $capture_pin [lindex [sink_arrival $capture_pin] 0]
  }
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
