# Slack of the paths through every net that eco1 touches, in one mode at one
# corner, on release 1.1's final database or on the change's. Run for both,
# the figures give the before and after of each changed path.
#
# Environment: as for the flow's stages (LAYOUT_LEVEL, LAYOUT_DIR with the
# database's final.odb, LAYOUT_SDC, LAYOUT_PARTITION_DIR, PLATFORM_DIR,
# LAYOUT_HOOKS), and ECO_NETS (the touched nets), ECO_MODE, ECO_CORNER and
# ECO_REPORT.

source [file join $::env(FLOW_SCRIPTS) common.tcl]

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
# The functional mode holds the test inputs low, as sign-off's does.
if {$mode eq "func"} {
  set ::HOLD_TEST_INPUTS 1
}
set ::clock_tree_built 1
load_stage final $corner
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set report [open $::env(ECO_REPORT) w]
foreach name [split [string trim [read [open $::env(ECO_NETS)]]] \n] {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    puts $report [format "%s %s %-32s absent" $mode $corner $name]
    continue
  }
  foreach {delay kind} {max setup min hold} {
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $report [format "%s %s %-32s %s none" $mode $corner $name $kind]
      continue
    }
    set path [lindex $paths 0]
    puts $report [format "%s %s %-32s %s %.3f %s -> %s" $mode $corner $name $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
foreach {delay kind} {max setup min hold} {
  puts $report [format "%s %s %-32s %s %.3f" $mode $corner "(whole level)" $kind [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
}
close $report
