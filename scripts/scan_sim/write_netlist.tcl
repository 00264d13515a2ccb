# ============================================================================
# write_netlist.tcl : netlist of a placed database for the simulation
# ============================================================================
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
