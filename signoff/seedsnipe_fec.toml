include = ["signoff/seedsnipe_fec.limits.toml", "signoff/seedsnipe_fec.sources.toml"]
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/synth/seedsnipe_fec.v"
def = "build/final/seedsnipe_fec.def"
gds = "build/final/seedsnipe_fec.gds"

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
lef = "build/kit/fakeregfile_128x64.lef"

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
workload = "test=sustained"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

[[mutants.keep]]
module = "fec_clock_gate"
reason = "the gate's latch and AND must stay the cell model, because a flattened copy reorders the gated clock against its source in simulation"
