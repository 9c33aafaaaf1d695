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
