source [file join [file dirname [info script]] common.tcl]

set def_file $::env(POWER_DEF)
set activity_file $::env(POWER_ACTIVITY)
set scope [split $::env(POWER_SCOPE) /]
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set report_file $::env(POWER_REPORT)
set min_pins_pct 95.0

# typical corner, functional mode with the test inputs held as sign-off holds them
# The libraries follow the LEFs, and no dont-use list is set: it needs a linked design.
# The cells' typical Liberty is the platform's, as sign-off reads it: the kit's
# newer revision has other pin capacitances and gave 6% more switching power.
set ::HOLD_TEST_INPUTS 1
read_lefs
foreach file [corner_libraries typ] {
  if {[file tail $file] eq "sg13g2_stdcell_typ_1p20V_25C.lib"} {
    set file $platform/lib/[file tail $file]
  }
  read_liberty $file
}
read_def $def_file
read_constraints $sdc_file

if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  source $platform/setRC.tcl
  set tech [ord::get_db_tech]
  dict for {layer ohms} [lef_cut_resistance $platform/lef/sg13g2_tech.lef] {
    [$tech findLayer $layer] setResistance $ohms
  }
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# net activity of the simulation
# The simulator writes one entry a net of the flat netlist, while read_saif
# looks each name up as a pin of the scope, which annotates only its ports.
# Every pin on a net takes the net's density and duty here instead.
if {![file readable $activity_file] || [file size $activity_file] == 0} {
  error "no activity file $activity_file"
}
set stream [open $activity_file]
set path {}
set duration 0
set tick_ns 0
set nets {}
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(TIMESCALE\s+([0-9]+)\s*(fs|ps|ns|us)\)} $line -> count unit]} {
    set tick_ns [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
  } elseif {[regexp {^\(DURATION\s+([0-9.]+)\)} $line -> duration]} {
  } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
    lappend path $name
  } elseif {$line eq "(NET"} {
    lappend path (NET
  } elseif {$line eq ")"} {
    set path [lrange $path 0 end-1]
  } elseif {[regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)} \
               $line -> name t0 t1 tx tc]} {
    if {[lrange $path 0 end-1] eq $scope} {
      lappend nets [string map {\\ {}} $name] $t1 $tc
    }
  }
}
close $stream
if {$duration <= 0 || $tick_ns <= 0} {
  error "$activity_file gives no duration or time scale"
}
if {[llength $nets] == 0} {
  error "$activity_file has no nets under [join $scope /]"
}
set window_ns [expr {$duration * $tick_ns}]

set annotated_pins 0
set unknown_nets 0
foreach {name t1 tc} $nets {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    incr unknown_nets
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] == 0} {
    continue
  }
  set_power_activity -pins $pins -density [expr {$tc / $window_ns}] -duty [expr {double($t1) / $duration}]
  incr annotated_pins [llength $pins]
}

# pins on nets
set total_pins 0
foreach net [get_nets *] {
  foreach pin [get_pins -quiet -of_objects $net] {
    incr total_pins
  }
}
set annotated_pct [expr {$total_pins ? 100.0 * $annotated_pins / $total_pins : 0.0}]
puts [format "activity: %d of %d pins (%.1f%%) from %d nets of %s, %.3f ns window; %d names not found" \
  $annotated_pins $total_pins $annotated_pct [expr {[llength $nets] / 3}] [file tail $activity_file] \
  $window_ns $unknown_nets]
if {$annotated_pct < $min_pins_pct} {
  error [format "activity covers %.1f%% of the pins, under %.0f%%" $annotated_pct $min_pins_pct]
}

# Before the clock tree a propagated clock would carry the slew of one
# unbuffered net to every register, so placed databases keep ideal clocks.
if {$::env(POWER_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
report_power

# power of each cell, by the unit in front of its name
# Synthesis names every cell after its unit (u_lms.*), and layout adds cells
# of its own at the level (buffers, ties, spares), which go under "(level)".
# A hardened partition of the top is counted with its own level's figure.
set partitions {}
set totals {internal 0.0 switching 0.0 leakage 0.0 total 0.0}
set groups {}
set table [open [file rootname $report_file].instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {$cell eq "ics_canceller"} {
    lappend partitions $name
    continue
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list $name $cell {*}$power] \t]
  lassign $power internal switching leakage total
  foreach key {internal switching leakage total} {
    dict set totals $key [expr {[dict get $totals $key] + [set $key]}]
  }
  set dot [string first . $name]
  set unit [expr {$dot > 0 ? [string range $name 0 [expr {$dot - 1}]] : "(level)"}]
  if {![dict exists $groups $unit]} {
    dict set groups $unit 0.0
  }
  dict set groups $unit [expr {[dict get $groups $unit] + $total}]
}
close $table

set lines [list "level $level" "database $::env(POWER_ODB)" "parasitics $parasitics" "clocks $::env(POWER_CLOCKS)" \
  [format "activity_pins_pct %.1f" $annotated_pct] [format "window_ns %.3f" $window_ns]]
foreach key {internal switching leakage total} {
  lappend lines [format "%s_mw %.3f" $key [expr {1e3 * [dict get $totals $key]}]]
}
set level_mw [expr {1e3 * [dict get $totals total]}]
if {[llength $partitions]} {
  set partition_report $::env(POWER_PARTITION_REPORT)
  if {![file readable $partition_report]} {
    error "no partition power report $partition_report"
  }
  set partition_mw {}
  foreach line [split [exec cat $partition_report] \n] {
    regexp {^power_mw ([0-9.]+)$} $line -> partition_mw
  }
  if {$partition_mw eq ""} {
    error "no power_mw in $partition_report"
  }
  lappend lines [format "partition_mw %.3f %d %s" $partition_mw [llength $partitions] $partition_report]
  set level_mw [expr {$level_mw + [llength $partitions] * $partition_mw}]
}
lappend lines [format "power_mw %.3f" $level_mw]
foreach {unit mw} [lsort -stride 2 -index 1 -real -decreasing $groups] {
  lappend lines [format "unit %-28s %8.3f" $unit [expr {1e3 * $mw}]]
}
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
