include = ["signoff/seedsnipe_fec_c6.limits.toml", "signoff/seedsnipe_fec_c6.sources.toml"]
design = "design_c6_bypass.json"
related_clocks = [["core_clk", "cfg_clk"]]

# The CORES = 6 build folder of make (BUILD=build/c6 CORES=6); -D build=FOLDER for another. The
# functional ECO builds in its functional_eco folder from the final database of that build.
[vars]
build = "build/c6"

[files]
# The CORES = 6 synthesized netlist with the ECO's edits (flow/functional_eco.mk, section Patched netlist)
synth = "$build/functional_eco/patched/seedsnipe_fec.v"
def = "$build/functional_eco/final/seedsnipe_fec.def"
gds = "$build/functional_eco/final/seedsnipe_fec.gds"

# FROZEN CORES = 6 LAYOUT
# Only the gates that the changed cones no longer use leave the placement, and only the four new
# flops join the clock tree.
[frozen]
start = "$build/final/seedsnipe_fec.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_registers._2459_",
    "u_registers._2460_",
    "u_registers._2461_",
    "u_registers._2462_",
    "u_registers._2463_",
    "u_rs.u_readout._1788_",
    "u_rs.u_readout._1792_",
    "u_rs.u_readout._1793_",
    "u_rs.u_readout._1794_",
    "u_rs.u_readout._1915_",
    "u_rs.u_readout._2015_",
    "u_rs.u_readout._2088_",
    "u_rs.u_readout._2199_",
    "u_rs.u_readout._2200_",
    "u_rs.u_readout._2265_",
    "u_rs.u_readout._2266_",
    "u_rs.u_readout._2267_",
    "u_rs.u_readout._2268_",
    "u_rs.u_readout._2269_",
    "u_rs.u_readout._2270_",
    "u_rs.u_readout._2271_",
    "u_rs.u_readout._2272_",
    "u_rs.u_readout._2340_",
    "u_registers.cfg_bypass_correct$_SDFFE_PP0P_",
    "u_rs.u_readout.bypass_stage$_DFF_P_",
    "u_rs.u_readout.bypass_taken$_SDFFE_PP0P_",
    "u_rs.u_readout.bypass_flag$_SDFF_PP0_",
]
reason = "the functional ECO removes the gates of the CORES = 6 layout's cones of dec_uncorrectable, ev_corrected, s_axi_rdata[9] and the mask select that its copied cones and select gates replace, and adds the flops cfg_bypass_correct, bypass_stage, bypass_taken and bypass_flag on leaves of their neighbours (Seedsnipe-FEC specification, section Bypass correction ECO)"

[[goal]]                        # the ECO's own bound on new cells, hold buffers included
figure = "cells_added"
max = 200

[[goal]]                        # no cell of the CORES = 6 layout moves
figure = "cells_moved"
max = 0

[[goal]]                        # incremental routing of the changed nets only
figure = "nets_rerouted"
max = 2000

# HAND-OFF VIEWS
# The pin order is the one text view without a tool's header, so it is committed and compared.
[[rebuilt]]
committed = "views/pin_order_c6.txt"
built = "$build/functional_eco/views/pin_order.txt"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
lef = "$build/kit/fakeregfile_128x64.lef"

# SCAN
# The scan ports carry no traffic in functional mode; a short budget keeps them timed there.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, taken into each clock by a two-flop synchronizer and applied synchronously"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "both reset pins are held inactive by case analysis in scan shift"

[power]
workload = "+test=sustained +cases=tests/cases/cores6"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

[[mutants.keep]]
module = "fec_clock_gate"
reason = "the gate's latch and AND must stay the cell model, because a flattened copy reorders the gated clock against its source in simulation"

# COVERAGE
[[coverage.exclude]]
module = "ldpc_lane"
text = ["clamped = (value == 5'b10000)"]
reason = "the deinterleaver turns lane value -16 into -15 ahead of its input register, so no -16 reaches a decoder core"

[[coverage.exclude]]
module = "rs_correction_list"
text = ["(count_sum > 6'd30) ? 5'd30"]
reason = "the locator has degree 30 at most, so the search finds at most 30 roots and the count never passes 30"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[3]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the registers are 32-bit words at word addresses, so the byte offset of an address is not decoded, and CONTROL holds only NORM (bits 2:0), THRESH (bits 5:4), ERASE_EN (bit 8) and BYPASS_CORRECT (bit 9); the counters are cleared by any write and take no data (Seedsnipe-FEC interface, section Registers)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one root clock branch to another. Each is transparent while the launching clock is low, so a shifted bit leaves it half a cycle after the launching edge, and it drives only an SI pin"
