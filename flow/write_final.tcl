source flow/open_corners.tcl
set final $::env(OUTPUT_DIR)

# LAYOUT

write_db $final/seedsnipe_fec.odb
write_def $final/seedsnipe_fec.def

# NETLIST

# Taps, fill and decaps carry no logic, so they stay out of the netlist that the equivalence check reads.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R} $final/seedsnipe_fec.v
