# clock arrivals behind the clock-spread figures, by tree, level and kind of sink, at one mode and corner

set check_name clock-cause
source [file join [file dirname [info script]] flat_design.tcl]

set partition_pattern {u_canceller[0-9]}
set divider_pattern {*clock_generator*.u_divider.*}
# Each top's delay-line SRAM and its read clock pin, which takes the lead: the
# two-port macro reads on port B, the single-port one on its only port. The
# loops below name a sink's owner level, so the top's level is kept apart.
set top_level $level
set sram_master [dict get {ics_top RM_IHPSG13_2P_512x32_c2_bm_bist ics_top_sp RM_IHPSG13_1P_512x32_c2_bm_bist} $top_level]
set read_clock_pin [dict get {ics_top B_CLK ics_top_sp A_CLK} $top_level]
set read_port [string index $read_clock_pin 0]
set skew_limit 0.8
set roots {clk_mac clk_conv clk_bb clk_ring}
set_propagated_clock [all_clocks]

set report [open $::env(FLAT_REPORT) w]
proc line {text} {
  global report
  puts $text
  puts $report $text
}

proc owner {name} {
  global partition_pattern
  set first [lindex [split $name /] 0]
  return [expr {[regexp "^${partition_pattern}\$" $first] ? $first : "top"}]
}

# data inputs of a register but the scan ones
proc functional_inputs {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {SCD SCE} && ![sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# sinks
# Registers and SRAM clock pins of every clock of the mode, with the time of
# the edge that each takes, as the clock-spread check counts them.
set clocks [expr {$mode eq "func" ? {clk_mac clk_conv clk_bb clk_ring} : {clk_test}}]
lassign [clock_trees] tree_of
set sinks {}
foreach clock $clocks {
  set waveform [[get_clocks $clock] waveform]
  foreach edge {rise fall} {
    set edge_time [expr {$edge eq "rise" ? 0.0 : [lindex $waveform 1] * 1e9}]
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {[string match $divider_pattern $cell_name]} continue
      if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} continue
      set drives_clock 0
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set drives_clock 1
        }
      }
      if {$drives_clock} continue
      set name [get_full_name $pin]
      if {[get_property $cell ref_name] eq $sram_master} {
        set kind "SRAM [get_property $pin lib_pin_name]"
      } else {
        set kind [expr {$edge eq "rise" ? "register" : "register fall"}]
      }
      set tree [expr {[dict exists $tree_of $name] ? [dict get $tree_of $name] : "none"}]
      dict set sinks $name [list $pin $edge_time $tree [owner $name] $kind $cell_name]
    }
  }
}

# clk_ring registers and the registers that they exchange data with, through
# the functional inputs, as the clock-spread check pairs them. The timer has
# crashed on a fan-in search after arrivals were read, so this comes first.
set sink_of_cell {}
dict for {name sink} $sinks {
  lassign $sink pin edge_time tree level kind cell
  dict lappend sink_of_cell $cell $name
}
set pairs {}
dict for {name sink} $sinks {
  lassign $sink pin edge_time tree level kind cell
  if {$tree ne "clk_ring" || [llength [dict get $sink_of_cell $cell]] > 1} continue
  set partners {}
  foreach input [functional_inputs [get_cells $cell]] {
    foreach start [get_fanin -to $input -flat -startpoints_only] {
      if {![get_property $start is_port]} {
        lappend partners [get_full_name [get_cells -of_objects $start]]
      }
    }
  }
  foreach output [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
    foreach end [get_fanout -from $output -flat -endpoints_only] {
      if {![get_property $end is_port] && [get_property $end lib_pin_name] ni {SCD SCE}} {
        lappend partners [get_full_name [get_cells -of_objects $end]]
      }
    }
  }
  foreach partner [lsort -unique $partners] {
    if {![dict exists $sink_of_cell $partner] || [llength [dict get $sink_of_cell $partner]] > 1} continue
    set partner_name [lindex [dict get $sink_of_cell $partner] 0]
    if {[lindex [dict get $sinks $partner_name] 2] eq "clk_bb"} {
      lappend pairs [list $name $partner_name]
    }
  }
}

# arrivals
# Midway between early and late, from the edge that the sink takes.
proc arrival {pin {edge_time 0.0}} {
  foreach transition {rise fall} {
    set late [get_property $pin arrival_max_$transition]
    set early [get_property $pin arrival_min_$transition]
    if {![string is double -strict $late] || ![string is double -strict $early]} continue
    # an untimed pin reads as infinite
    if {abs($late) > 1e6 || abs($early) > 1e6} continue
    if {$edge_time == 0.0 || $early >= $edge_time} {
      return [expr {($late + $early) / 2 - $edge_time}]
    }
  }
  return {}
}

set times {}
dict for {name sink} $sinks {
  lassign $sink pin edge_time
  set time [arrival $pin $edge_time]
  if {$time eq {}} {
    fail "no clock arrival at $name"
  }
  dict set times $name $time
}

line "clock arrivals of $top_level, $mode, corner $corner, $leaf_count cells, $source_note"
line "arrival: midway between early and late, ns from the clock edge that the sink takes"

# by tree, level and kind
set groups {}
dict for {name sink} $sinks {
  lassign $sink pin edge_time tree level kind
  dict lappend groups [list $tree $level $kind] [dict get $times $name]
}
line [format "%-9s %-12s %-14s %6s %7s %7s %7s" tree level kind sinks min mean max]
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  line [format "%-9s %-12s %-14s %6d %7.3f %7.3f %7.3f" {*}$group [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

# by tree and level, registers only
proc register_times {tree {level {}}} {
  global sinks times
  set values {}
  dict for {name sink} $sinks {
    lassign $sink pin edge_time sink_tree sink_level kind
    if {$sink_tree ne $tree || ![string match register* $kind]} continue
    if {$level ne {} && $sink_level ne $level} continue
    lappend values [dict get $times $name]
  }
  return $values
}
foreach tree $roots {
  foreach level {top partitions all} {
    set values [register_times $tree [expr {$level eq "all" ? {} : $level}]]
    if {$level eq "partitions"} {
      set values [concat {*}[lmap index {0 1 2 3} {register_times $tree u_canceller$index}]]
    }
    if {[llength $values] == 0} continue
    line [format "registers %-9s %-10s %6d min %.3f mean %.3f max %.3f" $tree $level [llength $values] \
      [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
  }
}

# earliest and latest sinks
set order [lsort -real -stride 2 -index 1 $times]
proc describe {name} {
  global sinks times
  lassign [dict get $sinks $name] pin edge_time tree level kind
  return [format "%s at %.3f ns (%s tree, %s, %s)" $name [dict get $times $name] $tree $level $kind]
}
set earliest [lindex $order 0]
set latest [lindex $order end-1]
line "earliest sink: [describe $earliest]"
line "latest sink: [describe $latest]"
line [format "spread of all sinks: %.3f ns" [expr {[dict get $times $latest] - [dict get $times $earliest]}]]

# roots
# Arrival at each root multiplexer's output and at the input that its clock
# takes in this mode, and the buffers on the clk_test branch.
set root_times {}
foreach root $roots {
  set cell [get_cells -hierarchical *u_clock_generator.u_[string range $root 4 end]_mux.u_cell]
  foreach pin_name {A0 A1 X} {
    set time [arrival [get_pins [get_full_name $cell]/$pin_name]]
    if {$time ne {}} {
      dict set root_times $root $pin_name $time
    }
  }
  set text [join [lmap {pin_name time} [dict get $root_times $root] {format "%s %.3f" $pin_name $time}] ", "]
  line [format "root %s: %s ns, output %+.3f ns after the clk_mac root" $root $text \
    [expr {[dict get $root_times $root X] - [dict get $root_times clk_mac X]}]]
}
foreach cell [lsort [lmap item [get_cells -quiet clk_test_branch*] {get_full_name $item}]] {
  set input [arrival [get_pins $cell/A]]
  set output [arrival [get_pins $cell/X]]
  if {$input ne {} && $output ne {}} {
    line [format "test branch %s: %.3f to %.3f ns, %.3f ns" $cell $input $output [expr {$output - $input}]]
  }
}

# buffers that the related-clock balance put behind the roots
foreach root $roots {
  set chain [lsort [lmap item [get_cells -quiet ${root}_delay*] {get_full_name $item}]]
  if {[llength $chain] == 0} continue
  set ends [lmap cell $chain {arrival [get_pins $cell/X]}]
  line [format "root %s: %d delay buffers, last output at %.3f ns, %.3f ns after the multiplexer" $root \
    [llength $chain] [tcl::mathfunc::max {*}$ends] [expr {[tcl::mathfunc::max {*}$ends] - [dict get $root_times $root X]}]]
}

# partition clock pins, at the first cells inside as the clock-spread check takes them
proc pin_arrival {instance port} {
  set found {}
  foreach pin [get_pins -of_objects [get_nets $instance/$port] -filter "direction == input"] {
    if {![string match "$instance/*" [get_full_name $pin]] || [get_property $pin is_hierarchical]} continue
    set time [arrival $pin]
    if {$time ne {}} {
      lappend found $time
    }
  }
  return [expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : {}}]
}
foreach instance {u_canceller0 u_canceller1 u_canceller2 u_canceller3} {
  set reference [pin_arrival $instance clk_mac]
  set text [format "pin %s: clk_mac %.3f ns" $instance $reference]
  foreach port {clk_bb clk_ring} {
    set time [pin_arrival $instance $port]
    if {$time ne {}} {
      append text [format ", %s %+.3f ns after clk_mac" $port [expr {$time - $reference}]]
    }
  }
  line $text
}

# top clk_ring leaves against top clk_bb leaves
# The tree step takes the means of the rising-edge registers; the check takes
# the pairs that exchange data.
set ring_times [lmap name [dict keys $sinks] {
  lassign [dict get $sinks $name] pin edge_time tree level kind
  if {$tree ne "clk_ring" || $level ne "top" || $kind ne "register"} continue
  dict get $times $name
}]
set bb_times [lmap name [dict keys $sinks] {
  lassign [dict get $sinks $name] pin edge_time tree level kind
  if {$tree ne "clk_bb" || $level ne "top" || $kind ne "register"} continue
  dict get $times $name
}]
line [format "top means: clk_ring %.3f ns (%d), clk_bb %.3f ns (%d), clk_ring after clk_bb %+.3f ns" \
  [mean $ring_times] [llength $ring_times] [mean $bb_times] [llength $bb_times] \
  [expr {[mean $ring_times] - [mean $bb_times]}]]
set bb_sorted [lsort -real $bb_times]
set differences {}
foreach pair $pairs {
  lassign $pair ring partner
  if {[owner $ring] ne "top" || [owner $partner] ne "top"} continue
  set difference [expr {[dict get $times $ring] - [dict get $times $partner]}]
  lappend differences $difference
  set rank [expr {100.0 * [lsearch -real -sorted -bisect $bb_sorted [dict get $times $partner]] / [llength $bb_sorted]}]
  line [format "top pair %s %.3f to %s %.3f: %+.3f ns, clk_bb leaf at %.0f%% of the top's clk_bb leaves" \
    $ring [dict get $times $ring] $partner [dict get $times $partner] $difference $rank]
}
if {[llength $differences]} {
  line [format "top pairs: %d, clk_ring after clk_bb %+.3f to %+.3f ns, mean %+.3f ns" [llength $differences] \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] [mean $differences]]
}

# the SRAM read ports, which the read clock's lead serves: setup from its clock pin, hold into the port
proc worst_path {args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}
set read_clocks [get_pins -hierarchical *u_sram_b.u_macro/$read_clock_pin]
if {[llength $read_clocks] != 4} {
  fail "[llength $read_clocks] SRAM B $read_clock_pin pins, not 4"
}
line [format "SRAM B read paths: worst setup slack %.3f ns at %s" {*}[worst_path -from $read_clocks -path_delay max]]
set read_inputs [get_pins -hierarchical *u_sram_b.u_macro/${read_port}_* -filter "direction == input"]
set read_inputs [lmap pin $read_inputs {expr {[get_property $pin lib_pin_name] eq $read_clock_pin ? [continue] : $pin}}]
line [format "SRAM B port %s inputs: worst hold slack %.3f ns at %s" $read_port {*}[worst_path -to $read_inputs -path_delay min]]
if {$mode eq "func"} {
  close $report
  exit 0
}

# the clk_test skew taken apart
# The earliest sink against the mean clk_mac register, the test branch ahead
# of the divided roots, the rest of the root offset, and the depth of the
# clk_bb tree to its latest leaf beyond the clk_mac tree's mean.
set mac_mean [mean [register_times clk_mac]]
set early [dict get $times $earliest]
set late [dict get $times $latest]
set branch [expr {[dict get $root_times clk_bb A1] - [dict get $root_times clk_mac A1]}]
set root_offset [expr {[dict get $root_times clk_bb X] - [dict get $root_times clk_mac X]}]
set lead [expr {$mac_mean - $early}]
set depth [expr {($late - [dict get $root_times clk_bb X]) - ($mac_mean - [dict get $root_times clk_mac X])}]
line [format "skew %.3f = lead %.3f + test branch %.3f + root rest %.3f + clk_bb depth %.3f ns" \
  [expr {$late - $early}] $lead $branch [expr {$root_offset - $branch}] $depth]
line [format "  lead: mean clk_mac register %.3f (top %.3f) - earliest %.3f; depth: latest %.3f - clk_bb root %.3f against mean clk_mac register - clk_mac root %.3f" \
  $mac_mean [mean [register_times clk_mac top]] $early [expr {$late - [dict get $root_times clk_bb X]}] \
  [dict get $root_times clk_bb X] [expr {$mac_mean - [dict get $root_times clk_mac X]}]]

# levers
# Spread of all sinks with the divided and ring trees moved by the test
# branch, the SRAM read clocks moved later, or the top's clk_bb leaves held
# to a latest time.
proc spread {branch_cut read_clock_later bb_cap} {
  global sinks times read_clock_pin
  set low {}
  set high {}
  dict for {name sink} $sinks {
    lassign $sink pin edge_time tree level kind
    set time [dict get $times $name]
    if {$tree ne "clk_mac"} {
      set time [expr {$time - $branch_cut}]
    }
    if {$kind eq "SRAM $read_clock_pin"} {
      set time [expr {$time + $read_clock_later}]
    }
    if {$tree eq "clk_bb" && $level eq "top" && $bb_cap ne {}} {
      set time [expr {min($time, $bb_cap)}]
    }
    if {$low eq {} || $time < $low} { set low $time }
    if {$high eq {} || $time > $high} { set high $time }
  }
  return [expr {$high - $low}]
}
foreach part {0 1 2 3} {
  set cut [expr {$branch * $part / 3.0}]
  set text [format "test branch %.3f ns off (%d of 3 buffers):" $cut $part]
  foreach later {0.0 0.1 0.2 0.25 0.3 0.4 0.5} {
    append text [format " %.2f later %.3f," $later [spread $cut $later {}]]
  }
  line "$text SRAM read clocks"
}
set other_late {}
set other_early {}
dict for {name sink} $sinks {
  lassign $sink pin edge_time tree level kind
  if {$tree eq "clk_bb" && $level eq "top"} continue
  set time [dict get $times $name]
  if {$other_late eq {} || $time > [lindex $other_late 0]} { set other_late [list $time $name] }
  if {$kind ne "SRAM $read_clock_pin" && ($other_early eq {} || $time < [lindex $other_early 0])} { set other_early [list $time $name] }
}
line [format "latest sink off the top's clk_bb tree: %s" [describe [lindex $other_late 1]]]
line [format "earliest sink other than %s: %s" $read_clock_pin [describe [lindex $other_early 1]]]

# the top's clk_bb leaves beyond the skew limit, by unit and by the ten latest leaf drivers
set cap [expr {$early + $skew_limit}]
set units {}
set drivers {}
dict for {name sink} $sinks {
  lassign $sink pin edge_time tree level kind cell
  if {$tree ne "clk_bb" || $level ne "top" || [dict get $times $name] <= $cap} continue
  dict lappend units [lindex [split $cell .] 0] [dict get $times $name]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  dict lappend drivers [get_full_name $driver] [dict get $times $name]
}
set count [llength [concat {*}[dict values $units]]]
line [format "top clk_bb leaves later than %.3f ns (earliest + %.1f): %d of %d, under %d leaf drivers; all pulled in, the skew would be %.3f ns" \
  $cap $skew_limit $count [llength [register_times clk_bb top]] [dict size $drivers] \
  [expr {[lindex $other_late 0] - $early}]]
proc latest_first {groups} {
  set ranked [lmap key [dict keys $groups] {list $key [tcl::mathfunc::max {*}[dict get $groups $key]]}]
  return [lsort -real -decreasing -index 1 $ranked]
}
foreach entry [latest_first $units] {
  set values [dict get $units [lindex $entry 0]]
  line [format "  unit %s: %d leaves, %.3f to %.3f ns" [lindex $entry 0] [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach entry [lrange [latest_first $drivers] 0 9] {
  set driver [lindex $entry 0]
  set values [dict get $drivers $driver]
  set input [arrival [lindex [get_pins -of_objects [get_cells $driver] -filter "direction == input"] 0]]
  line [format "  driver %s: %d leaves, %.3f to %.3f ns, its input at %.3f ns" $driver [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $input]
}

close $report
exit 0
