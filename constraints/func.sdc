# CLOCKS

# Both clocks come from one source with coincident rising edges, so paths between them are timed as synchronous.
create_clock -name core_clk -period 740.7 -waveform {0 370.35} [get_ports core_clk]
create_clock -name cfg_clk -period 1481.4 -waveform {0 740.7} [get_ports cfg_clk]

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

# Functional mode holds the scan enable low, which also leaves every clock gate under its functional enable.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports s_axi_* -filter "direction == output"]

# PORT BUDGETS

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# LLR input, West
set llr_inputs [get_ports llr_*]
set_input_delay {*}$core_outside -max 260 $llr_inputs
set_input_delay {*}$core_outside -min 0 $llr_inputs

# Decoded output, East
set dec_outputs [get_ports dec_*]
set_output_delay {*}$core_outside -max 330 $dec_outputs
set_output_delay {*}$core_outside -min 0 $dec_outputs

# AXI4-Lite, South
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 740 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 740 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# Scan ports, South. They carry no traffic in this mode, and the chains start and end anywhere on
# the die, so they get a short outside budget of 100 ps on the clock of their chain (chain 15
# holds the cfg_clk flops), which leaves most of the period to the wire.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 100 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 100 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max 100 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 100 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# RESETS

# Both reset pins are asynchronous and each enters through one two-flop synchronizer on core_clk
# (cfg_rst_n's output is then registered on cfg_clk, a timed synchronous path). Setup is bounded to one
# period of core_clk, counted without clock latency, so that the first stage sees the edge within a
# cycle. Hold has no meaning for an asynchronous level and is removed.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 740.7 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
