# CLOCKS

# Scan shift runs both clock pins at 200 MHz from the tester, rising together.
create_clock -name core_clk -period 5000 -waveform {0 2500} [get_ports core_clk]
create_clock -name cfg_clk -period 5000 -waveform {0 2500} [get_ports cfg_clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memory macros have only a typical view, so their delays and their setup and hold checks carry
# twice the derate of the cells, each in the direction that costs slack.
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# MODE

# Shift mode holds the scan enable high, which also opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

# PORT ELECTRICALS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Chain 15 and the AXI port belong to cfg_clk, every other port to core_clk.
set cfg_inputs [concat [get_ports s_axi_* -filter "direction == input"] [get_ports {scan_in[15]}]]
set cfg_outputs [concat [get_ports s_axi_* -filter "direction == output"] [get_ports {scan_out[15]}]]
set core_inputs [get_ports [concat llr_* core_rst_n cfg_rst_n scan_en {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]]
set core_outputs [get_ports [concat dec_* {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]]

set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
