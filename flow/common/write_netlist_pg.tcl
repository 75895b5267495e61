# =============================================================================
# write_netlist_pg.tcl : final netlist with supply pins
# =============================================================================

# Every instance is written, fill, decap and tap cells included, so that
# each cell's supply pins stand on their nets.
read_db $::env(ODB)
write_verilog -include_pwr_gnd $::env(NETLIST)
