# eco1, first session: the hand-mapped change on the routed database of
# release 1.1. Spare gates are wired to existing and new nets, existing pins
# move to new nets, and every net whose pins changed loses its wiring, which
# the next session routes alone. No cell is added, removed, moved or resized.
#
# Environment: ECO_START (the 1.1 database), ECO_EDITS (the level's edits),
# ECO_DIR (output folder).

set start $::env(ECO_START)
set out [file normalize $::env(ECO_DIR)]
file mkdir $out
read_db $start
set block [ord::get_db_block]

set touched {}
set new_nets {}
set spares_used {}
set cells_before [llength [$block getInsts]]

proc eco_net {name} {
  global block new_nets
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco1_* $name]} {
      error "net $name is not in the database, and only nets named eco1_* are new"
    }
    set net [odb::dbNet_create $block $name]
    lappend new_nets $name
  }
  return $net
}

proc eco_touch {net} {
  global touched
  set name [$net getName]
  if {[lsearch -exact $touched $name] < 0} {
    lappend touched $name
  }
}

proc eco_iterm {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "instance $inst_name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "instance $inst_name has no pin $pin"
  }
  return $iterm
}

# moves one pin to a net, touching the old net and the new one
proc eco_connect {inst_name pin net_name} {
  set iterm [eco_iterm $inst_name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    $iterm disconnect
  }
  set net [eco_net $net_name]
  $iterm connect $net
  eco_touch $net
  puts [format "eco1: %s/%s %s -> %s" $inst_name $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] $net_name]
}

# A spare gate: its inputs leave the group's tie net, its open output drives
# the new net.
proc eco_gate {inst_name inputs output net_name} {
  global block spares_used spare_name_pattern
  if {![string match spare*_* $inst_name]} {
    error "$inst_name is no spare cell"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "spare $inst_name is not in the database"
  }
  set out_term [eco_iterm $inst_name $output]
  if {[$out_term getNet] ne "NULL"} {
    error "spare $inst_name is in use: $output drives [[$out_term getNet] getName]"
  }
  # Spares are kept from repairs by dont_touch, which also bars a new
  # connection; it is set again once the gate is wired.
  $inst setDoNotTouch 0
  foreach {pin net_name_in} $inputs {
    set iterm [eco_iterm $inst_name $pin]
    if {![string match spare*_low [[$iterm getNet] getName]]} {
      error "spare $inst_name/$pin is not on its tie net"
    }
    eco_connect $inst_name $pin $net_name_in
  }
  eco_connect $inst_name $output $net_name
  $inst setDoNotTouch 1
  lappend spares_used [list $inst_name [[$inst getMaster] getName]]
}

proc eco_pin {inst_name pin net_name} {
  eco_connect $inst_name $pin $net_name
}

source $::env(ECO_EDITS)

# Every touched net is routed anew in the next session; the wires of all the
# others stay as they are.
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    puts "eco1: $name keeps one pin and gets no wire"
  }
}

if {[llength [$block getInsts]] != $cells_before} {
  error "the patch changed the cell count"
}

set file [open $out/patch.nets w]
puts $file [join $touched \n]
close $file
set file [open $out/patch.spares w]
foreach spare $spares_used {
  puts $file [join $spare " "]
}
close $file
puts [format "eco1: %d spare cells used, %d nets touched, %d nets new" \
  [llength $spares_used] [llength $touched] [llength $new_nets]]

write_db $out/patch.odb
write_def $out/patch.def
