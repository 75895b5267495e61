# =============================================================================
# write_netlist.tcl : one stage's database written as a Verilog netlist
# =============================================================================

read_db $::env(ODB)
write_verilog $::env(NETLIST)
