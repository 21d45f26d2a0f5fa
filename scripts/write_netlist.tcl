# Netlist of a stage's database, for the equivalence check
read_db $::env(DB)
write_verilog $::env(NETLIST)
