# ============================================================================
# write_netlist.tcl : netlist of a saved layout stage
# ============================================================================

read_db $::env(STAGE_DB)
write_verilog $::env(NETLIST_OUT)
