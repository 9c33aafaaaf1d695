# standalone SDC of one level, mode and corner, and its figures under the project's constraints

set check_name handoff-sdc
source [file join [file dirname [info script]] timing.tcl]
set mode [setting HANDOFF_MODE]

# routed layout with this corner's parasitics, as sign-off reads it
read_corner_libraries
read_layout_def
read_parasitics

# the project's constraints with their helper
source [need [setting HANDOFF_SDC_HELPER]]
set variables [expr {[info exists ::env(HANDOFF_SDC_VARS)] ? $::env(HANDOFF_SDC_VARS) : {}}]
set constraints [setting HANDOFF_SDC_IN]
read_mode_constraints $constraints $variables

# The timer's own copy of what it holds. Each port budget then names the
# register whose arrival the helper found nearest the mean at this corner.
set output [setting HANDOFF_SDC_OUT]
set written $output.written
write_sdc -no_timestamp -digits 4 $written
set channel [open $written]
set body [read $channel]
close $channel
file delete $written

set channel [open $output w]
puts $channel "# $level, mode $mode, corner [setting HANDOFF_SIGNOFF_CORNER]: standalone copy of [join $constraints {, }]"
if {[llength $variables]} {
  puts $channel "# read with the Tcl variables $variables set"
}
puts $channel "# Written from the routed layout with this corner's parasitics by [info script]."
puts $channel "# The reason for each exception stands beside it in [join $constraints {, }]."
puts $channel "# Port budgets count from the clock arrival at the register pin that each -reference_pin names."
puts $channel "# Units are those of the Liberty (ns, pF). Time with propagated clocks, on-chip variation,"
puts $channel "# and the recovery, removal and clock gating checks on."
puts -nonewline $channel $body
close $channel

# figures that the standalone copy must reproduce
set figures [timing_figures]
write_figures $figures [setting HANDOFF_FIGURES]
foreach line $figures {
  if {[lindex $line 0] in {count worst}} {
    puts "$level $mode $corner: [join $line { }]"
  }
}
puts "PASS $check_name: $level $mode $corner written to $output"
