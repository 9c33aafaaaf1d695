# top clock offsets of one stage database, as the clock tree step estimates them and as capture times them

source [file join [file dirname [info script]] common.tcl]

set stage $::env(LAYOUT_STAGE)
set figures [open $::env(LAYOUT_FIGURES) w]
proc line {text} {
  global figures
  puts $text
  puts $figures $text
}

set ::clock_tree_built 1
load_stage $stage $timing_corners
layout_extraction_rules $platform/rcx_patterns.rules
set modes [add_test_modes $timing_corners]
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# parasitics
# Placement estimates up to the repairs after the tree, the global routes
# after global routing, and on a routed database the SPEF named for each
# corner (the flow's extraction or sign-off's).
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  # A file read for a corner reaches only the scene of that name, so the
  # shift and capture scenes of the corner read it too.
  foreach corner $timing_corners spef $::env(LAYOUT_SPEF) {
    foreach scene [list $corner shift_$corner capture_$corner] {
      read_spef -corner $scene $spef
    }
  }
  with_output_to_variable annotation {report_parasitic_annotation}
  set parasitics "SPEF [join $::env(LAYOUT_SPEF) {, }] ([join [lmap text [split [string trim $annotation] \n] {string trim $text}] {, }])"
} elseif {$stage eq "route_global"} {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
line "stage $stage, parasitics: $parasitics"

# clk_ring registers of the top and the clk_bb registers that they exchange
# data with, through the functional inputs, as the clock-spread check pairs them
set ring_pins [dict keys [dict get [::clock_arrival::sinks clk_ring] [lindex $timing_corners 0]]]
set bb_pins [dict keys [dict get [::clock_arrival::sinks clk_bb] [lindex $timing_corners 0]]]
set bb_cells {}
foreach pin $bb_pins {
  dict set bb_cells [get_full_name [get_cells -of_objects $pin]] $pin
}
set pairs {}
foreach pin $ring_pins {
  set cell [get_cells -of_objects $pin]
  set partners {}
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $input lib_pin_name] in {SCD SCE CLK}} continue
    lappend partners {*}[get_fanin -to $input -flat -startpoints_only -only_cells]
  }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach end [get_fanout -from $output -flat -endpoints_only] {
      if {[get_property $end lib_pin_name] ni {SCD SCE}} {
        lappend partners [get_cells -of_objects $end]
      }
    }
  }
  foreach partner [lsort -unique [lmap item $partners {get_full_name $item}]] {
    if {[dict exists $bb_cells $partner]} {
      lappend pairs [list [get_full_name $pin] [get_full_name [dict get $bb_cells $partner]]]
    }
  }
}

# Rising arrival of a clock at a pin, midway between early and late.
proc arrival {clock pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# leaf arrivals by pin name, each clock in func and clk_test in capture
proc leaf_times {clock mode scene} {
  set_mode $mode
  set times {}
  dict for {pin time} [dict get [::clock_arrival::sinks $clock] $scene] {
    dict set times [get_full_name $pin] $time
  }
  set_mode func
  return $times
}

set root_muxes $clock_root_muxes
foreach corner $timing_corners {
  set scenes [list func $corner capture capture_$corner]

  # roots
  # Output of each root multiplexer and of the delay buffers behind it, func
  # by the root's own clock and capture by clk_test. The tree step's mode
  # correction is the change of each root's offset after clk_mac.
  set root_time {}
  foreach {mode scene} $scenes {
    set_mode $mode
    dict for {root mux} $root_muxes {
      set clock [expr {$mode eq "func" ? $root : "clk_test"}]
      dict set root_time $mode $root [arrival $clock [get_pins $mux/X] $scene]
      set chain [get_cells -quiet ${root}_delay*]
      if {[llength $chain]} {
        dict set root_time $mode $root.end [tcl::mathfunc::max {*}[lmap cell $chain {
          arrival $clock [get_pins [get_full_name $cell]/X] $scene
        }]]
      }
    }
  }
  set_mode func
  set correction {}
  dict for {root mux} $root_muxes {
    set func_offset [expr {[dict get $root_time func $root] - [dict get $root_time func clk_mac]}]
    set capture_offset [expr {[dict get $root_time capture $root] - [dict get $root_time capture clk_mac]}]
    dict set correction $root [expr {$capture_offset - $func_offset}]
    set text [format "%s %s root: func %+.3f, capture %+.3f ns after clk_mac, correction %+.3f" $corner $root \
      $func_offset $capture_offset [dict get $correction $root]]
    if {[dict exists $root_time func $root.end]} {
      append text [format ", delay buffers %.3f func, %.3f capture" \
        [expr {[dict get $root_time func $root.end] - [dict get $root_time func $root]}] \
        [expr {[dict get $root_time capture $root.end] - [dict get $root_time capture $root]}]]
    }
    line $text
  }

  # the top's clk_ring leaves against its clk_bb leaves
  set func_ring [leaf_times clk_ring func $corner]
  set func_bb [leaf_times clk_bb func $corner]
  set capture_all [leaf_times clk_test capture capture_$corner]
  set capture_ring [dict filter $capture_all script {pin time} {dict exists $func_ring $pin}]
  set capture_bb [dict filter $capture_all script {pin time} {dict exists $func_bb $pin}]
  set estimate [expr {[mean [dict values $func_ring]] - [mean [dict values $func_bb]] + \
    [dict get $correction clk_ring] - [dict get $correction clk_bb]}]
  line [format "%s top means: func clk_ring %.3f (%d), clk_bb %.3f (%d); capture %.3f (%d), %.3f (%d)" $corner \
    [mean [dict values $func_ring]] [dict size $func_ring] [mean [dict values $func_bb]] [dict size $func_bb] \
    [mean [dict values $capture_ring]] [dict size $capture_ring] [mean [dict values $capture_bb]] [dict size $capture_bb]]
  line [format "%s clk_ring after clk_bb, means: %+.3f ns as the tree step takes it (func and correction), %+.3f ns in capture" \
    $corner $estimate [expr {[mean [dict values $capture_ring]] - [mean [dict values $capture_bb]]}]]
  set estimated {}
  set timed {}
  foreach pair $pairs {
    lassign $pair ring bb
    lappend estimated [expr {[dict get $func_ring $ring] - [dict get $func_bb $bb] + \
      [dict get $correction clk_ring] - [dict get $correction clk_bb]}]
    lappend timed [expr {[dict get $capture_ring $ring] - [dict get $capture_bb $bb]}]
  }
  foreach name {estimated timed} {
    set values [set $name]
    line [format "%s clk_ring after clk_bb, %d pairs %s: %+.3f to %+.3f ns, mean %+.3f" $corner [llength $values] \
      [expr {$name eq "estimated" ? "as the tree step would take them" : "in capture"}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
  }
  set sorted [lsort -real [dict values $capture_bb]]
  foreach bb [lsort -unique [lmap pair $pairs {lindex $pair 1}]] {
    set time [dict get $capture_bb $bb]
    lappend ranks [expr {100.0 * [lsearch -real -sorted -bisect $sorted $time] / [llength $sorted]}]
  }
  line [format "%s paired clk_bb leaves in capture: %.3f to %.3f ns, at %.0f%% to %.0f%% of the top's clk_bb leaves, whose mean is %.3f" \
    $corner [tcl::mathfunc::min {*}[lmap pair $pairs {dict get $capture_bb [lindex $pair 1]}]] \
    [tcl::mathfunc::max {*}[lmap pair $pairs {dict get $capture_bb [lindex $pair 1]}]] \
    [tcl::mathfunc::min {*}$ranks] [tcl::mathfunc::max {*}$ranks] [mean [dict values $capture_bb]]]
  unset ranks

  # partition clock pins at the pins of the partition's view
  foreach inst [lsort [lmap item [get_cells -filter "ref_name == $partition_master"] {get_full_name $item}]] {
    set pin_time {}
    foreach {mode scene} $scenes {
      set_mode $mode
      foreach port {clk_mac clk_bb clk_ring} {
        set clock [expr {$mode eq "func" ? $port : "clk_test"}]
        dict set pin_time $mode $port [arrival $clock [get_pins $inst/$port] $scene]
      }
    }
    set_mode func
    set text "$corner $inst pins after clk_mac:"
    foreach port {clk_bb clk_ring} {
      set func_offset [expr {[dict get $pin_time func $port] - [dict get $pin_time func clk_mac]}]
      set capture_offset [expr {[dict get $pin_time capture $port] - [dict get $pin_time capture clk_mac]}]
      append text [format " %s func %+.3f, estimate %+.3f, capture %+.3f;" $port $func_offset \
        [expr {$func_offset + [dict get $correction $port] - [dict get $correction clk_mac]}] $capture_offset]
    }
    line [string trimright $text ";"]
  }
}

close $figures
