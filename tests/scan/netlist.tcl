# ============================================================================
# netlist.tcl
# Verilog netlist of a layout database
# ============================================================================

read_db $::env(DATABASE)
write_verilog -remove_cells {TAPCELL_* DECAP* FILLER*} $::env(NETLIST)
