read_db $::env(TSU_ODB)
write_verilog $::env(TSU_NETLIST)
