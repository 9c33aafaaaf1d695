# one top linked with the partitions' netlists in one sta session, for one mode and one corner

proc fail {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

foreach name {FLAT_BUILD FLAT_MODE FLAT_CORNER FLAT_SPEF_CORNER FLAT_SDC FLAT_LIBERTY FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partitions {u_canceller0 u_canceller1 u_canceller2 u_canceller3}
# The single-port top is the same module under a level of its own.
set level [expr {[info exists ::env(FLAT_LEVEL)] && $::env(FLAT_LEVEL) ne "" ? $::env(FLAT_LEVEL) : "ics_top"}]
set top_module ics_top

# Netlists and parasitics of each level. Once the top is routed, sign-off's
# export of a level is taken where it is newer than that level's final DEF,
# because its netlist matches its SPEF of this corner. Otherwise the flow's
# final netlist and SPEF stand in, one extraction for both corners. Before
# the top is routed the placed netlists are timed with ideal clocks and no
# wire parasitics.
set build $::env(FLAT_BUILD)
# An ECO's layouts lie under a folder of their own, and its sign-off runs
# under names with the change's suffix.
set layout_root [expr {[info exists ::env(FLAT_LAYOUT_ROOT)] && $::env(FLAT_LAYOUT_ROOT) ne "" ? $::env(FLAT_LAYOUT_ROOT) : $build}]
set export_suffix [expr {[info exists ::env(FLAT_EXPORT_SUFFIX)] ? $::env(FLAT_EXPORT_SUFFIX) : ""}]
if {[file exists $layout_root/$level/layout/final.def]} {
  set stage routed
} else {
  set stage placed
}
set sources {}
foreach source_level [list $level ics_canceller] {
  set layout $layout_root/$source_level/layout
  set export $build/signoff/$source_level$export_suffix
  set spef $export/parasitics/$::env(FLAT_SPEF_CORNER).spef
  if {$stage eq "placed"} {
    dict set inputs $source_level netlist $layout/place_detail.v
    lappend sources "$source_level placed"
  } elseif {[file exists $export/layout/final.v] && [file exists $spef] && [file exists $layout/final.def]
            && [file mtime $export/layout/final.v] >= [file mtime $layout/final.def]} {
    dict set inputs $source_level netlist $export/layout/final.v
    dict set inputs $source_level spef $spef
    lappend sources "$source_level from sign-off"
  } else {
    dict set inputs $source_level netlist $layout/final.v
    dict set inputs $source_level spef $layout/final.spef
    lappend sources "$source_level from the flow"
  }
}
set source_note [join $sources ", "]

# libraries and netlists
foreach library $::env(FLAT_LIBERTY) {
  read_liberty [need $library]
}
read_verilog [need [dict get $inputs ics_canceller netlist]]
read_verilog [need [dict get $inputs $level netlist]]
if {![link_design $top_module]} {
  fail "$top_module of $level does not link"
}

# A black box made by the linker would time as nothing, so every partition
# instance must be the partition's netlist and every other cell a library cell.
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "ics_canceller"} {
    fail "no partition instance $instance"
  }
  if {[llength [get_cells -quiet $instance/*]] < 1000} {
    fail "$instance holds [llength [get_cells -quiet $instance/*]] cells, not the partition's netlist"
  }
}
set boxes {}
set leaf_count 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaf_count
  if {[get_lib_cells -quiet */[get_property $cell ref_name]] eq ""} {
    lappend boxes [get_full_name $cell]
  }
}
if {[llength $boxes] > 0} {
  fail "[llength $boxes] cells without a Liberty view, [lrange $boxes 0 4]"
}

# parasitics
# Each partition's SPEF is read into its instance, so the partition's nets
# take its own extraction and the top's nets the top's.
if {$stage eq "routed"} {
  read_spef [need [dict get $inputs $level spef]]
  foreach instance $partitions {
    read_spef -path $instance [need [dict get $inputs ics_canceller spef]]
  }
  set ::clock_tree_built 1
}

# constraints of the mode, as sign-off reads them
if {$mode eq "func"} {
  set ::HOLD_TEST_INPUTS 1
}
read_sdc [need $::env(FLAT_SDC)]
if {$stage eq "routed"} {
  set_propagated_clock [all_clocks]
}

# Sign-off's derates, in case the SDC ever holds others.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers without parasitics on a routed database. One that drives nothing
# (an unused SRAM output, a dead buffer) is counted apart, since only loaded
# nets need parasitics.
proc load_count {driver} {
  if {[string first / $driver] < 0} {
    set object [get_ports -quiet $driver]
  } else {
    set object [get_pins -quiet $driver]
  }
  if {$object eq ""} {
    fail "unknown driver $driver in the parasitic annotation report"
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
}

if {$stage eq "routed"} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set section ""
  set counts {}
  set listed {full 0 partial 0}
  set loaded {}
  set dangling 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
      set section [expr {$partially eq "" ? "full" : "partial"}]
      dict set counts $section $count
      continue
    }
    set driver [string trim $line]
    if {$driver eq ""} continue
    if {$section eq ""} {
      fail "parasitic annotation report not understood: $line"
    }
    dict incr listed $section
    if {$section eq "full"} {
      if {[load_count $driver] > 0} {
        lappend loaded $driver
      } else {
        incr dangling
      }
    }
  }
  if {![dict exists $counts full] || [dict get $counts full] != [dict get $listed full]} {
    fail "parasitic annotation report not understood: [string range $annotation 0 200]"
  }
  if {[llength $loaded] > 0} {
    fail "[llength $loaded] loaded drivers without parasitics, [lrange $loaded 0 4]"
  }
  if {$dangling > 0} {
    puts "note: $dangling drivers without parasitics drive nothing"
  }
  if {[dict exists $counts partial] && [dict get $counts partial] > 0} {
    puts "note: [dict get $counts partial] drivers partially annotated"
  }
}

# Clock tree of every pin on one, by the root multiplexer that it hangs from,
# and of every cell by its pins: a two-port SRAM hangs from two. In shift and capture
# clk_test passes all four multiplexers, so the tree still names the clock
# that a register has in func.
proc clock_trees {} {
  set pins {}
  set cells {}
  foreach root {mac conv bb ring} {
    set pin [get_pins -quiet -hierarchical *u_clock_generator.u_${root}_mux.u_cell/X]
    if {[llength $pin] != 1} {
      fail "no root multiplexer of clk_$root"
    }
    foreach load [get_fanout -from $pin -flat] {
      set name [get_full_name $load]
      if {[dict exists $pins $name]} {
        fail "$name hangs from the trees of [dict get $pins $name] and clk_$root"
      }
      dict set pins $name clk_$root
      set cell [get_full_name [get_cells -of_objects $load]]
      if {![dict exists $cells $cell] || "clk_$root" ni [dict get $cells $cell]} {
        dict lappend cells $cell clk_$root
      }
    }
  }
  return [list $pins $cells]
}
