# placed timing of one mode at the slow corner, 5% OCV from the SDC

source [file join [file dirname [info script]] common.tcl]

set mode $::env(LAYOUT_MODE)
load_stage place_detail
estimate_parasitics -placement

set report $results/place_detail.$mode.timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
layout_failing_paths $results/place_detail.$mode.failing.json

set summary [open $results/place_detail.$mode.summary w]
foreach group [sta::path_group_names] {
  if {[llength [get_clocks -quiet $group]] == 0} continue
  foreach {delay kind} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1]
    if {[llength $paths] > 0} {
      set line [format "%s %s %s worst slack %.3f ns" $mode $group $kind [get_property [lindex $paths 0] slack]]
      puts $line
      puts $summary $line
    }
  }
}
foreach {delay kind} {max setup min hold} {
  set line [format "%s %s worst %.3f tns %.3f ns" $mode $kind [sta::time_sta_ui [sta::worst_slack_cmd $delay]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
  puts $line
  puts $summary $line
}
close $summary

# worst setup paths of each clock: cells on the path and the wire between them
proc pin_point {pin} {
  set object [sta::sta_to_db_pin $pin]
  if {$object ne "NULL"} {
    lassign [$object getAvgXY] found x y
    return [list $x $y]
  }
  set box [[lindex [[sta::sta_to_db_port [get_port [get_full_name $pin]]] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set worst [open $results/place_detail.$mode.worst.rpt w]
puts $worst [format "%-8s %8s %6s %9s  %s" clock slack cells wire_um "from -> to"]
foreach group [sta::path_group_names] {
  if {[llength [get_clocks -quiet $group]] == 0} continue
  foreach path [find_timing_paths -path_delay max -path_group $group -group_path_count 5 -endpoint_path_count 1] {
    set cells {}
    set wire 0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[string first / $name] > 0} {
        lappend cells [file dirname $name]
      }
      set here [pin_point $pin]
      if {$previous ne "" && ([get_property $pin direction] eq "input" || [string first / $name] < 0)} {
        set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      }
      set previous $here
    }
    puts $worst [format "%-8s %8.3f %6d %9.0f  %s -> %s" $group [get_property $path slack] \
      [llength [lsort -unique $cells]] [expr {double($wire) / $dbu}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $worst

