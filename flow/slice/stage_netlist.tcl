# The netlist of a stage's database, for a gate-level run before the final stage.
source flow/platform.tcl
read_db $::env(IN_DB)
write_verilog $::env(NETLIST_OUT)
