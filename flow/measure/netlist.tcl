# A level's netlist from its database, so that flat timing reads the same
# layout as the other measurements.
read_db $::env(MEASURE_DB)
write_verilog $::env(MEASURE_NETLIST)
