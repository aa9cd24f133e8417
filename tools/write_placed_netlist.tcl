# ----------------------------------------------------------------------
# write_placed_netlist.tcl    Netlist of a layout for the equivalence check
# ----------------------------------------------------------------------

read_db $::env(ODB_FILE)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(VERILOG_FILE)
