# Netlist of a database, for checks that run before the level is routed
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
