read_db $::env(LAYOUT_DATABASE)
write_verilog $::env(LAYOUT_NETLIST)
