# timing sessions of the hand-off: environment, design, sign-off settings and figures

proc fail {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing or empty $path"
  }
  return $path
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set level [setting HANDOFF_LEVEL]
set corner [setting HANDOFF_CORNER]
# Files are named by level; the single-port top is still the module ics_top.
set module [expr {[info exists ::env(HANDOFF_MODULE)] && $::env(HANDOFF_MODULE) ne "" ? $::env(HANDOFF_MODULE) : $level}]

# Cells and macros by their Liberty for this corner, one corner a session as
# in sign-off.
proc read_corner_libraries {} {
  foreach library [setting HANDOFF_LIBERTY] {
    read_liberty [need $library]
  }
}

proc read_layout_def {} {
  foreach lef [setting HANDOFF_LEFS] {
    read_lef [need $lef]
  }
  read_def [need [setting HANDOFF_DEF]]
}

# The netlist linked against the LEF views, so that a pin of the netlist that
# an abstract lacks stops the session.
proc read_netlist {} {
  foreach lef [setting HANDOFF_LEFS] {
    read_lef [need $lef]
  }
  read_verilog [need [setting HANDOFF_NETLIST]]
  link_design $::module
}

# The SPEF names its own hierarchy divider, which the reader must be told.
proc read_parasitics {} {
  set spef [need [setting HANDOFF_SPEF]]
  set channel [open $spef]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# A load on a supply port crashes the timer, and 'all_outputs' can hold one
# once the layout is read, so set_load passes supply ports by.
proc guard_supply_loads {} {
  foreach command {port_ext_pin_cap port_ext_wire_cap} {
    rename ::sta::set_$command ::sta::handoff_$command
    proc ::sta::set_$command {port args} [format {
      if {[port_direction $port] ni {power ground}} {
        handoff_%s $port {*}$args
      }
    } $command]
  }
}

# Constraints as sign-off reads them: its mode variables, the routed tree's
# arrivals for the port budgets, every clock propagated, on-chip variation and
# the asynchronous and gating checks on, and the parasitics read again, since
# the budgets' arrivals leave reduced nets that a later set_load misses.
proc read_mode_constraints {files variables} {
  guard_supply_loads
  set ::clock_tree_built 1
  foreach {name value} $variables {
    set ::$name $value
    set ::env($name) $value
  }
  foreach file $files {
    uplevel #0 [list source [need $file]]
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_parasitics
}

proc slack_ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

proc name_of {object} {
  if {$object in {NULL {}}} {
    return -
  }
  return [sta::get_full_name $object]
}

# Every timed endpoint with its slack, the worst slack of each capture clock
# and the counts, as tab-separated lines:
#   end SIDE ROLE CLOCK PIN SLACK, group SIDE CLOCK WORST, count SIDE ENDS PINS, worst SIDE SLACK
proc timing_figures {} {
  set lines {}
  foreach side {max min} {
    set worst [sta::worst_slack_cmd $side]
    set groups {}
    set pins {}
    set ends 0
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
      set clock [name_of [$end target_clk]]
      set pin [name_of [$end pin]]
      set slack [slack_ns [$end slack]]
      lappend lines [list end $side [$end check_role] $clock $pin $slack]
      if {![dict exists $groups $clock] || $slack < [dict get $groups $clock]} {
        dict set groups $clock $slack
      }
      dict set pins $pin 1
      incr ends
    }
    dict for {clock slack} $groups {
      lappend lines [list group $side $clock $slack]
    }
    lappend lines [list count $side $ends [dict size $pins]]
    lappend lines [list worst $side [slack_ns $worst]]
  }
  return $lines
}

proc write_figures {lines path} {
  set channel [open $path w]
  foreach line $lines {
    puts $channel [join $line \t]
  }
  close $channel
}

proc read_figures {path} {
  set channel [open [need $path]]
  set lines {}
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      lappend lines [split $line \t]
    }
  }
  close $channel
  return $lines
}
