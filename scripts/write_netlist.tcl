# Verilog netlist of a level's layout database, for simulation and flat timing

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
