read_db $::env(STAGE_IN)
write_verilog $::env(NETLIST_OUT)
