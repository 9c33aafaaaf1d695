# gates of the placed stage: constraints complete and matched, macros legal, supplies joined

set faults {}

# every endpoint timed
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  > $results/place_global.constraints.rpt
# An output port that carries a forwarded clock has a generated clock, not an
# output delay, and sign-off's check takes it as a clock, so it is left out here.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set report [open $results/place_global.constraints.rpt]
set listed {}
foreach line [split [read $report] \n] {
  if {[string match Warning:* $line]} {
    set warning [string range $line 9 end]
    dict set listed $warning {}
  } elseif {[regexp {^\s+(\S+)} $line -> name] && [info exists warning]} {
    dict lappend listed $warning $name
  }
}
close $report
dict for {warning names} $listed {
  if {[llength $names] == 0} {
    lappend faults "constraints: $warning"
  }
  foreach name $names {
    if {[string match "*unconstrained endpoints*" $warning] && $name in $clock_ports} {
      puts "left out: $name carries a generated clock"
    } else {
      lappend faults "constraints: $warning: $name"
    }
  }
}

# every SDC name found
foreach line [split $::sdc_messages \n] {
  if {[regexp {not found|does nothing} $line]} {
    lappend faults "SDC: $line"
  }
}

# macros inside the core, on the manufacturing grid, fixed and apart
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}
puts "[llength $macros] macros checked"

# every supply pin on a supply net of its kind
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$loose < 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr loose
    }
  }
}
if {$loose > 10} {
  lappend faults "[expr {$loose - 10}] more supply pins unconnected"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend faults "grid $net_name: $message"
  }
}

set gates [open $results/place_global.gates.rpt w]
foreach fault $faults {
  puts $gates "FAULT $fault"
}
puts $gates "[llength $faults] faults"
close $gates
foreach fault [lrange $faults 0 19] {
  puts "FAULT $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] faults at global placement, listed in $results/place_global.gates.rpt"
}
puts "placed-stage gates: no faults"
