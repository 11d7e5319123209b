# Netlist of a layout database, for simulation
read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_FILE)
