# standalone SDC read back without the helper and timed against the project's constraints

set check_name "handoff-check sdc"
source [file join [file dirname [info script]] timing.tcl]
set mode [setting HANDOFF_MODE]

set sdc [need [setting HANDOFF_SDC]]
set label "$level $mode $corner"
set tolerance 0.001

# The copy must stand alone: no file sourced, no helper named or called.
set channel [open $sdc]
set text [read $channel]
close $channel
set helper_dir [setting HANDOFF_SDC_HELPER_DIR]
set line_number 0
foreach line [split $text \n] {
  incr line_number
  if {[string first $helper_dir $line] >= 0 || (![regexp {^\s*#} $line]
      && [regexp {(^|[\s\[;])source\s|at_mean_arrival|mean_clock_arrival|clock_arrival::} $line])} {
    fail "$label: $sdc line $line_number needs the helper: $line"
  }
}
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
  fail "$label: the helper is loaded in this session"
}

# same layout and parasitics, the standalone copy in place of the constraints
read_corner_libraries
read_layout_def
read_parasitics
read_mode_constraints [list $sdc] {}
if {[info commands at_mean_arrival] ne ""} {
  fail "$label: reading $sdc loaded the helper"
}

set figures [timing_figures]
write_figures $figures [setting HANDOFF_FIGURES]
set reference [read_figures [setting HANDOFF_REFERENCE]]

# figures by key: group and worst by side and clock, ends by side, role, clock and pin
proc index_figures {lines} {
  set index {}
  foreach line $lines {
    switch -- [lindex $line 0] {
      end {dict set index [lrange $line 0 4] [lindex $line 5]}
      group {dict set index [lrange $line 0 2] [lindex $line 3]}
      count {dict set index [lrange $line 0 1] [lrange $line 2 3]}
      worst {dict set index [lrange $line 0 1] [lindex $line 2]}
      default {fail "unknown figure line: $line"}
    }
  }
  return $index
}
set now [index_figures $figures]
set before [index_figures $reference]
if {![dict size $before]} {
  fail "$label: no reference figures"
}

set failed 0
foreach side {max min} {
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  foreach key [list [list count $side] [list worst $side]] {
    if {![dict exists $before $key] || ![dict exists $now $key]} {
      fail "$label: no $key figure"
    }
  }
  lassign [dict get $before [list count $side]] ends_before pins_before
  lassign [dict get $now [list count $side]] ends_now pins_now
  set verdict [expr {$ends_before == $ends_now && $pins_before == $pins_now ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts "$verdict $check_name: $label $kind endpoints $pins_now of $pins_before, path ends $ends_now of $ends_before"

  # worst slack of each capture clock
  set clocks [lsort -unique [concat \
    [lmap key [dict keys $before [list group $side *]] {lindex $key 2}] \
    [lmap key [dict keys $now [list group $side *]] {lindex $key 2}]]]
  foreach clock $clocks {
    set key [list group $side $clock]
    if {![dict exists $before $key] || ![dict exists $now $key]} {
      incr failed
      puts "FAIL $check_name: $label $kind clock $clock timed in only one session"
      continue
    }
    set difference [expr {[dict get $now $key] - [dict get $before $key]}]
    set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    puts [format "%s %s: %s %s clock %s worst %.6f ns, with the constraints %.6f ns, difference %+.3f ps" \
      $verdict $check_name $label $kind $clock [dict get $now $key] [dict get $before $key] [expr {$difference * 1000}]]
  }

  # every endpoint
  set missing 0
  set added 0
  set moved 0
  set examples {}
  dict for {key slack} $before {
    if {[lindex $key 0] ne "end" || [lindex $key 1] ne $side} continue
    if {![dict exists $now $key]} {
      incr missing
      lappend examples "[lindex $key 4] ([lindex $key 2]) missing"
    } elseif {abs([dict get $now $key] - $slack) > $tolerance} {
      incr moved
      lappend examples [format "%s (%s) %.4f ns for %.4f" [lindex $key 4] [lindex $key 2] [dict get $now $key] $slack]
    }
  }
  dict for {key slack} $now {
    if {[lindex $key 0] eq "end" && [lindex $key 1] eq $side && ![dict exists $before $key]} {
      incr added
      lappend examples "[lindex $key 4] ([lindex $key 2]) new"
    }
  }
  set verdict [expr {$missing + $added + $moved == 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts "$verdict $check_name: $label $kind every endpoint, $moved moved, $missing missing, $added new[expr {[llength $examples] ? ": [join [lrange $examples 0 4] {, }]" : ""}]"
}

if {$failed} {
  puts "FAIL $check_name: $label $sdc differs from the constraints in $failed figures"
  exit 1
}
puts "PASS $check_name: $label $sdc gives the constraints' timing"
