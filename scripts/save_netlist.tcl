# ============================================================================
# save_netlist.tcl  Verilog netlist of a stage database
# ============================================================================

read_db $::env(STAGE_DB)
write_verilog $::env(STAGE_NETLIST)
