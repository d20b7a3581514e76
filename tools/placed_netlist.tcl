# ============================================================================
# placed_netlist.tcl : Verilog netlist of a laypnr database
# ============================================================================

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
