read_db $::env(PLACE_ODB)
write_verilog $::env(PLACE_NETLIST)
