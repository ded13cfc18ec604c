source flow/open_corners.tcl
set final $::env(OUTPUT_DIR)

# LAYOUT

write_db $final/seedsnipe_fec.odb
write_def $final/seedsnipe_fec.def

# NETLIST

# Taps, fill and decaps carry no logic, so they stay out of the netlist that the equivalence check reads.
set no_logic [concat TAPCELL_ASAP7_75t_L $fill_cells]
write_verilog -remove_cells $no_logic $final/seedsnipe_fec.v
