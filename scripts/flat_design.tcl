# ics_top linked with the partitions' netlists in one sta session, for one mode and one corner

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

foreach name {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_LIBERTY FLAT_REPORT FLAT_STAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set stage $::env(FLAT_STAGE)
set partitions {u_canceller0 u_canceller1 u_canceller2 u_canceller3}
if {$stage ni {routed placed}} {
  fail "stage $stage is neither routed nor placed"
}

# libraries and netlists
foreach library $::env(FLAT_LIBERTY) {
  read_liberty [need $library]
}
read_verilog [need $::env(FLAT_PARTITION_NETLIST)]
read_verilog [need $::env(FLAT_TOP_NETLIST)]
if {![link_design ics_top]} {
  fail "ics_top does not link"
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
  read_spef [need $::env(FLAT_TOP_SPEF)]
  foreach instance $partitions {
    read_spef -path $instance [need $::env(FLAT_PARTITION_SPEF)]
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

# unannotated nets on a routed database
if {$stage eq "routed"} {
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found\s+(\d+)\s+unannotated} $annotation -> unannotated]} {
    fail "parasitic annotation report not understood: $annotation"
  }
  if {$unannotated > 0} {
    fail "$unannotated nets without parasitics"
  }
}
