# Netlist of a saved stage, without tap cells, for the equivalence check
read_db $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).v
