# Netlist from a flow database

read_db $::env(SIM_DB)

# Leave out the cells with no logic function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SIM_NETLIST)
utl::info FLW 980 "Wrote $::env(SIM_NETLIST) from $::env(SIM_DB)."
