# Netlist of a saved layout stage

read_db $::env(EQUIV_DATABASE)
write_verilog $::env(EQUIV_NETLIST)
