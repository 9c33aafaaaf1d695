# LEF and Liberty of one level read back, their pins against the ports of its netlist

set check_name "handoff-check views"
source [file join [file dirname [info script]] timing.tcl]

set failed 0
proc verdict {passed message} {
  if {!$passed} {
    incr ::failed
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $::check_name: $::level $message"
}

# Both sides as "name direction", one bit a line, so that buses compare bit by bit.
proc compare_pins {what pins ports} {
  set missing {}
  foreach port $ports {
    if {$port ni $pins} {
      lappend missing $port
    }
  }
  set extra {}
  foreach pin $pins {
    if {$pin ni $ports} {
      lappend extra $pin
    }
  }
  set text "[llength $pins] signal pins in $what, [llength $ports] ports in the netlist"
  if {[llength $missing]} {
    append text ", not in $what: [join [lmap pin [lrange $missing 0 4] {format "%s (%s)" {*}$pin}] {, }]"
  }
  if {[llength $extra]} {
    append text ", not in the netlist: [join [lmap pin [lrange $extra 0 4] {format "%s (%s)" {*}$pin}] {, }]"
  }
  verdict [expr {![llength $missing] && ![llength $extra]}] $text
}

# netlist ports
read_corner_libraries
read_netlist
set ports [lsort [lmap port [get_ports *] {list [get_full_name $port] [get_property $port direction]}]]
if {![llength $ports]} {
  fail "$level: the netlist has no ports"
}

# LEF abstract
set lef [need [setting HANDOFF_VIEW_LEF]]
read_lef $lef
set master [[ord::get_db] findMaster $module]
if {$master eq "NULL"} {
  fail "$level: $lef holds no macro $module"
}
set lef_pins {}
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
    continue
  }
  lappend lef_pins [list [$term getName] [string tolower [$term getIoType]]]
}
compare_pins "$lef" [lsort $lef_pins] $ports
verdict [expr {[llength $supplies] >= 2}] "supply pins in $lef: [join $supplies {, }]"

# outline against the die of the routed DEF
set def [need [setting HANDOFF_DEF]]
set channel [open $def]
set die {}
while {[gets $channel line] >= 0} {
  regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units
  if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
    break
  }
}
close $channel
if {![llength $die]} {
  fail "$level: no UNITS and rectangular DIEAREA in $def"
}
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set size [list [expr {[$master getWidth] / $microns}] [expr {[$master getHeight] / $microns}]]
verdict [expr {abs([lindex $size 0] - [lindex $die 0]) < 0.001 && abs([lindex $size 1] - [lindex $die 1]) < 0.001}] \
  [format "%s is %.3f um by %.3f um, the die of %s %.3f um by %.3f um" $lef {*}$size $def {*}$die]

# Liberty views, each corner in a library of its own name
foreach library [setting HANDOFF_VIEW_LIBERTY] {
  read_liberty [need $library]
  set name [file rootname [file tail $library]]
  set cell [get_lib_cells -quiet $name/$module]
  if {$cell eq ""} {
    verdict 0 "$library holds no cell $module in a library $name"
    continue
  }
  set lib_pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set members [list $port]
    if {[$port is_bus]} {
      set members {}
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        lappend members [$bits next]
      }
      $bits finish
    }
    foreach member $members {
      set direction [sta::liberty_port_direction $member]
      if {$direction in {input output bidirect tristate}} {
        lappend lib_pins [list [get_name $member] $direction]
      }
    }
  }
  $iterator finish
  compare_pins $library [lsort $lib_pins] $ports
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    incr arcs [llength [$arc_set timing_arcs]]
  }
  verdict [expr {$arcs > 0}] "$arcs timing arcs in $library"
}

if {$failed} {
  puts "FAIL $check_name: $level views disagree with the netlist in $failed checks"
  exit 1
}
puts "PASS $check_name: $level LEF and Liberty match the netlist"
