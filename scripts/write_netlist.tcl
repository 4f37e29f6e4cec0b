# netlist of a saved database, for checks that simulate a stage before the final one
read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_OUTPUT)
