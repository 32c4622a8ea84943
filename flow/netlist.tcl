# Netlist of a saved layout stage, for the equivalence check

set skip_constraints 1
source flow/setup.tcl
write_verilog $::env(NETLIST_OUT)
