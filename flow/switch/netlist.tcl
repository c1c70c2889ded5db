# Netlist for the switch test, written from the database that the SDF is written from
read_db $::env(SWITCH_ODB)
write_verilog $::env(SWITCH_NETLIST)
