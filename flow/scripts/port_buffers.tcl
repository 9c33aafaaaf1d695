# one kept buffer behind every input port

set block [ord::get_db_block]

# Timing repair turned some port buffers into inverters and left out the
# clock, reset and scan ports, so every input port that does not meet exactly
# one buffer gets one here, kept from later repairs.
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match $port_buffer_pattern [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set name [$port getName]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
    -buffer_name port_buffer_[incr port_buffers] -net_name port_net_$port_buffers]
  set_dont_touch [get_cells [get_name $buffer]]
  puts "port $name: buffer [get_name $buffer]"
}
puts "port buffers added: $port_buffers"

# A port that every mode holds constant is never timed, so no repair sizes its
# buffer for the load: test_mode kept the smallest buffer that buffer_ports
# gave it and drove its net at 3.2 ns of slew at sign-off (run 047). Such a
# port's buffer takes the level's port buffer cell.
if {[info exists constant_ports]} {
  foreach name $constant_ports {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      error "constant port $name not found"
    }
    set loads [[$port getNet] getITerms]
    if {[llength $loads] != 1} {
      error "constant port $name drives [llength $loads] pins, not one port buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    if {[[$buffer getMaster] getName] ne $port_buffer_cell} {
      puts "port $name: buffer [$buffer getName] from [[$buffer getMaster] getName] to $port_buffer_cell"
      replace_cell [get_cells [$buffer getName]] $port_buffer_cell
    }
    set_dont_touch [get_cells [$buffer getName]]
  }
}
