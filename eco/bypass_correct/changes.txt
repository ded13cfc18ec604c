# Registers of the patched netlist that the functional ECO takes into the 2.0 database

# NEW FLOPS
# Each stands beside a 2.0 register of its clock branch, whose leaf, scan enable, chain and fence
# it shares.
new u_registers.cfg_bypass_correct* beside u_registers.cfg_erase_en*
new u_rs.u_readout.bypass_stage* beside u_rs.u_readout.stamp_q[0]*
new u_rs.u_readout.bypass_taken* beside u_rs.u_readout.locked_current*
new u_rs.u_readout.bypass_flag* beside u_rs.u_readout.send_corrected*

# MASK SELECT
# The one net that selects the correction mask for all 80 data registers is gated in place.
select u_rs.u_readout.dec_data[*

# CHANGED REGISTERS
# These take their fan-in cones from the patched netlist.
cone u_rs.u_readout.dec_uncorrectable*
cone u_rs.u_readout.ev_corrected[*
cone u_registers.s_axi_rdata[9]*
