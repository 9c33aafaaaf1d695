# netlist and DEF of a database for the workload simulation and the power session

read_db $::env(POWER_ODB)
write_verilog $::env(POWER_NETLIST)
write_def $::env(POWER_DEF)
