# hand-off views of one level read as a chip team reads them, timed against the sign-off report

set check_name "handoff-check timing"
source [file join [file dirname [info script]] timing.tcl]
set mode [setting HANDOFF_MODE]
package require json

set label "$level $mode $corner"
set tolerance 0.005

# The report must be of the layout and views handed off, so every input that
# it shares with them must have the same checksum.
set report_path [need [setting HANDOFF_SIGNOFF_REPORT]]
set channel [open $report_path]
set report [json::json2dict [read $channel]]
close $channel
if {![dict exists $report inputs] || ![dict exists $report figures]} {
  fail "$label: $report_path has no inputs or figures"
}
set shared {}
foreach {path checksum} [setting HANDOFF_INPUTS] {
  if {![dict exists $report inputs $path]} continue
  lappend shared $path
  if {[dict get $report inputs $path] ne $checksum} {
    fail "$label: $report_path was run on another $path than the hand-off's"
  }
}
if {![llength $shared]} {
  fail "$label: $report_path names none of the hand-off's sources"
}
puts "note: $label sign-off report [expr {[dict exists $report verdict] ? [dict get $report verdict] : "without verdict"}] of the same [join $shared {, }]"
set signoff_corner [setting HANDOFF_SIGNOFF_CORNER]
foreach kind {setup hold} {
  set key ${kind}_slack_${mode}_${signoff_corner}_ns
  if {![dict exists $report figures $key]} {
    fail "$label: $report_path has no figure $key"
  }
  dict set signoff $kind [dict get $report figures $key]
}

# netlist linked against the LEF views, Liberty of this corner, SPEF, standalone SDC
read_corner_libraries
read_netlist
read_parasitics

# Every driver that loads something must have parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set loaded {}
set dangling 0
set counted 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
    set section [expr {$partially eq "" ? "full" : "partial"}]
    dict set found $section $count
    incr counted
    continue
  }
  set driver [string trim $line]
  if {$driver eq "" || $section ne "full"} continue
  set object [expr {[string first / $driver] < 0 ? [get_ports -quiet $driver] : [get_pins -quiet $driver]}]
  set net [expr {$object eq "" ? "" : [get_nets -quiet -of_objects $object]}]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $driver
  } else {
    incr dangling
  }
}
if {$counted != 2} {
  fail "$label: parasitic annotation report not understood"
}
if {[llength $loaded]} {
  fail "$label: [llength $loaded] loaded drivers without parasitics in [setting HANDOFF_SPEF], [lrange $loaded 0 4]"
}
puts "note: $label parasitics on every loaded net, $dangling drivers without load unannotated, [dict get $found partial] partially annotated"

read_mode_constraints [list [setting HANDOFF_SDC]] {}

# worst slacks against sign-off
set failed 0
foreach {side kind} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    fail "$label: no $kind paths"
  }
  set difference [expr {$worst - [dict get $signoff $kind]}]
  set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s %s: %s %s worst %.6f ns, sign-off %.6f ns, difference %+.3f ps (at most %.0f)" \
    $verdict $check_name $label $kind $worst [dict get $signoff $kind] [expr {$difference * 1000}] [expr {$tolerance * 1000}]]
}
if {$failed} {
  exit 1
}
puts "PASS $check_name: $label views match sign-off"
