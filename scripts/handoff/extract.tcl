# SPEF of one level and corner, extracted from the routed database where sign-off left none

set check_name handoff-spef
source [file join [file dirname [info script]] timing.tcl]

set database [need [setting HANDOFF_ODB]]
set rules [need [setting HANDOFF_RCX_RULES]]
set scale [setting HANDOFF_CAP_SCALE]
set output [setting HANDOFF_SPEF_OUT]

read_db $database
extract_parasitics -ext_model_file $rules
write_spef $output.nominal

# The corner scales every capacitance by its factor through the unit line,
# as sign-off's extraction corners do, and leaves resistance nominal.
set source [open $output.nominal]
set target [open $output w]
set scaled 0
while {[gets $source line] >= 0} {
  if {!$scaled && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    set line "*C_UNIT [expr {$value * $scale}] $unit"
    set scaled 1
  }
  puts $target $line
}
close $source
close $target
file delete $output.nominal
if {!$scaled} {
  fail "$level $corner: no *C_UNIT line in the SPEF written from $database"
}
puts "PASS $check_name: $level $corner extracted from $database with capacitance scaled by $scale"
