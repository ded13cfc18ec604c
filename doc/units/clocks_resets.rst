Clocks, resets and modes
~~~~~~~~~~~~~~~~~~~~~~~~

The block has two clocks from one source and one reset pin for each. The top
module seedsnipe_fec holds the two reset synchronizers, the registers that
distribute the core and cfg resets and the root clock gates of the core
units. Every
other flop is inside a unit.

Clocks
^^^^^^

========  ==========  =========  ===================================================
clock     period      frequency  relation
========  ==========  =========  ===================================================
core_clk  740.7 ps    1.35 GHz   decoder clock, root of every gated branch
cfg_clk   1,481.4 ps  675 MHz    core_clk divided by two, same source, rising edges
                                 coincide, timed as synchronous to core_clk
========  ==========  =========  ===================================================

The two clocks are timed together, with no clock groups. A path from one to
the other is checked over one core_clk period, the shortest distance between a
launching and a capturing edge. The paths between them are the CONTROL
settings to the deinterleaver, the event collector of fec_registers, the
rs_locked status read (Registers, section Event path) and cfg_rst_early to
the AXI ready flops and to cfg_rst (section Resets). None of them needs an exception.

Resets
^^^^^^

Both reset pins are asynchronous and active low. They are sampled by
fec_sync2 instances, two plain scan flops in series, because ASAP7 scan flops
have no asynchronous clear (DR-10). Inside, both resets act synchronously with
the clocks running.

- core_rst_n goes through u_core_rst_sync on core_clk. Its output is inverted
  and registered once more in core_rst_q, which is the rst input of every core
  unit, so that every unit sees the reset in the same cycle and the flow can
  buffer one register output across the die.
- cfg_rst_n goes through u_cfg_rst_core_sync on core_clk. Its inverted output
  is cfg_rst_early, which clears the next state of the AXI ready flops of
  fec_registers. It is registered once more on cfg_clk in cfg_rst_q, which is
  cfg_rst, the reset of the cfg side of fec_registers. cfg_rst therefore
  follows cfg_rst_early by exactly one cfg_clk edge, and the pin has no
  other capture.

With core_rst_n rising before core_clk edge E, the first stage takes the new
level at E and the second at E + 1. For cfg_rst_n the second stage takes it
at cfg_clk edge E or one core_clk cycle later, depending on where the pin
rises in the cfg_clk cycle, and cfg_rst_q at E + 1.

==========  ===============================  ======================================
reset       internal reset low from          first accepted transfer
==========  ===============================  ======================================
core_rst_n  cycle after core_clk edge E + 2  llr_start sampled at core_clk edge
            (core_rst_q)                     E + 3
cfg_rst_n   cycle after cfg_clk edge E + 1   AXI handshake at cfg_clk edge E + 3,
            (cfg_rst)                        with the readies high from the cycle
                                             after E + 2
==========  ===============================  ======================================

Asserting a reset takes as long. With the pin falling before edge F,
core_rst_q is high from the cycle after F + 2 and the units clear at F + 3.
For cfg_rst_n, the second stage of u_cfg_rst_core_sync takes the low pin at
core_clk edge F, which is also cfg_clk edge F, or one core_clk cycle later.
cfg_rst_early is therefore high before cfg_clk edge F + 1, where it loads
the three AXI readies low and is taken into cfg_rst_q, and the AXI port
clears at F + 2. No handshake can close at F + 2, where the clear would lose
its response (Seedsnipe-FEC interface, section Resets). A delay of the pin to
the synchronizer only moves edge F, since no other flop samples the pin.

The paths from cfg_rst_early into the cfg_clk ready flops and into cfg_rst_q
are ordinary paths of one core_clk period, like the other paths between the
clocks.

A reset of one domain alone acts on that domain only:

==========  ================================================================
reset       effect
==========  ================================================================
core_rst_n  Every core unit clears, with its root clock gate held open by its
            enable flop. The codewords in flight and the RS framer state are
            lost and the output is idle. The registers, the AXI port and the
            pair alignment of the event path go on. The event collector
            empties itself, and events registered before the reset still
            reach the counters.
cfg_rst_n   fec_registers clears its cfg side: the AXI port, CONTROL and the
            counters. Decoding goes on, and codewords whose llr_start is
            accepted after the reset use the reset settings. Events are counted
            again from the first cfg_clk cycle in which cfg_rst is low.
==========  ================================================================

Minimum lengths
^^^^^^^^^^^^^^^

The minimum lengths are 8 core_clk cycles for core_rst_n and 8 cfg_clk
cycles for cfg_rst_n. A pin held low for N cycles of its clock gives an
internal reset of at least N - 1 cycles, since the pin is not aligned to the
clock. What each reset must clear needs far less:

- Every flop on the ungated core_clk with a reset clears at the first edge
  of the internal reset.
- A gated flop clears at the second edge. The enable flop of its root gate
  is set at the first edge, and the gate's latch takes that enable in the
  low phase of the second reset cycle.
- The event collector of fec_registers has no reset and is empty three edges
  after the units' event registers clear.
- The cfg side needs two cycles of cfg_rst for its counting rule (Registers,
  section Resets), and one for the AXI port.

Seven cycles of internal reset cover these with a margin of at least three
cycles. Data pipelines without a reset are qualified by valid flops that have
one, so they need no cycles of their own.

Clock gates
^^^^^^^^^^^

Each core unit has one root gate (fec_clock_gate on the kit's integrated clock
gate) in the top. The gates are placed together at the clock root and each
drives the balanced branch of its unit.

==================================  ==================
instance                            unit
==================================  ==================
gen_core[c].u_clock_gate            ldpc_core c
u_clock_gate_deinterleaver          fec_deinterleaver
u_clock_gate_crossbar               fec_crossbar
u_clock_gate_marker                 erasure_marker
u_clock_gate_rs                     rs_decoder
==================================  ==================

The gates see the clock about 330 ps ahead of the leaf registers, so an
enable that comes through logic from the units' state flops misses setup at
the gate (by 107.6 ps at SS on the RS decoder's enable in run 006). The
enable of every gate is therefore the unit's clock_enable, which is the
inverted output of one flop on the ungated core_clk with no cell between it
and the gate. The flop holds the inverted enable, since the kit's flops have
only an inverted output. Each unit loads it with the need of the next cycle:

- its own busy state,
- the input valid of the cycle, which becomes the valid of its first
  register stage,
- any input that it knows to be due in the next cycle.

The flop also takes rst, so that a unit whose gate is closed in idle still
takes its reset (DR-5), from the second reset cycle on. A unit whose input
valid comes with no warning a cycle ahead keeps its first register stage on
core_clk, with load enables that synthesis turns into local gates. Each unit
has an assertion that its gate is open in every cycle in which one of its
gated flops must change (the unit's chapter lists that need).

The test enable of every gate is scan_en. fec_registers runs on core_clk and
cfg_clk without a gate of its own. Synthesis infers further gates inside the
units.

Enable checks
^^^^^^^^^^^^^

We ran these checks on the RTL of commit 2f4b9f7, with every enable
assertion live:

==========================================  ====================================
check                                       result
==========================================  ====================================
unit runners (run_units.sh,                 every case as expected, apart from
run_ldpc_core.sh, run_rs_decoder.sh)        the mutation probe then run by
                                            run_units.sh, whose gating edits
                                            name the old enables
deinterleaver proof, task prove             pass, the enable assertion included
top-level testbench, 11 runs in the         BENCH PASS, no assertion failure
four-state simulator
top-level testbench in the sign-off         15 of 15 items pass
command (design and bench groups)
four-state reset check (make xprop and      pass, and both copies fail on an
xprop-bad)                                  unknown signal as they must
synthesis (make synth, CORES = 3)           each root gate's ENA is the
                                            inverted output of its unit's
                                            gate_closed_q, with no cell between
==========================================  ====================================

Each enable assertion must fail on a copy of its unit with one term of the
enable flop's input removed. The unit testbenches ran these copies (seed 1,
CORES = 3, the vectors of the unit runners):

====================================================  =====================================
copy                                                  result
====================================================  =====================================
deinterleaver without llr_valid, read_pending or      enable assertion fails, each
fetch_valid
crossbar without dl_valid, cr_valid or                enable assertion fails, each
collect1_valid
marker without col_valid or count_active              enable assertion fails, each
core without the countdown term, or with the          enable assertion fails, each
countdown reloaded one higher
core without xb_valid                                 enable assertion fails
core with the held window flag in place of the        passes every run
issue word's
RS decoder without col_valid, or with the keep        enable assertion fails, each
flags in place of the need of this cycle
RS decoder without the descriptor count               passes every RS unit case, fails the
                                                      top-level gaps run on the enable
                                                      assertion and on four counters
====================================================  =====================================

The held window flag can stand for the issue word's, because a readout
starts at group 0 of window N1 while its region is still valid, and the
region term keeps the gate open in that cycle. That copy is equivalent in
every reachable state. In the RS unit cases we probed (full, gaps,
short_marker and idle) the descriptor term was never the only reason to open
the gate, since the readout queue was busy whenever a descriptor waited.

Synthesis of 2f4b9f7 against its parent 1adc219 (make synth, CORES = 3)
gives these figures. The cell counts of the cores and the RS decoder move
by up to 3% between these two runs in their datapaths, which this change
does not touch, so only the registers and the clock classes follow from it.

==========================================  =========  =========
figure                                      1adc219    2f4b9f7
==========================================  =========  =========
cells                                       111,328    108,784
registers                                   22,349     22,380
flops clocked straight from core_clk        130        246
flops behind a local gate on core_clk       249        980
flops behind a root gate                    21,640     20,824
==========================================  =========  =========

The 31 new registers are the seven enable flops, the three countdowns and
the descriptor count of the RS decoder, which was unused before. In the core
unit testbench the gate is closed in as many cycles as before, less the
cycles from reset to the first xb_sync, where it now stays open. In the six
runs we compared (CORES = 3 and 6, full, gaps and random traffic) that is 28
cycles each, for example 360 instead of 388 closed cycles of 1,904 at
CORES = 3 with gaps. In the RS unit runs the count of closed cycles fell by
one at most.

We placed both commits and built their clock trees at CORES = 3 in a trial
of our own (make cts), with the flow scripts as they stood in the working
tree, some of them changed and not yet committed. The root gate enables
then had this setup slack at SS, with placement parasitics after the clock
tree:

==========================  ==========  ==========
root gate                   1adc219 ps  2f4b9f7 ps
==========================  ==========  ==========
gen_core[0].u_clock_gate    -55.7       +74.8
gen_core[1].u_clock_gate    -32.3       +52.8
gen_core[2].u_clock_gate    -111.2      +9.9
u_clock_gate_deinterleaver  -96.9       +108.5
u_clock_gate_crossbar       -105.6      +77.5
u_clock_gate_marker         -47.3       +157.3
u_clock_gate_rs             -77.9       +114.8
==========================  ==========  ==========

Before the change the worst enables came from core_rst_q and from the
crossbar's cr_valid terms. Other paths moved between the two trials: the
RS search (-63.3 ps before, met after) and llr_valid into the
deinterleaver's input register (+1.4 ps before, -43.8 ps after, behind five
hold buffers). Those hold buffers serve the input register itself, and the
deinterleaver's enable flop, which llr_valid now also feeds, has 37.0 ps of
hold slack at FF. We have not traced the change further. The trial is not
a recorded run. Global route, routing, the power check and the idle power
against the 15% limit were not run on this RTL.

Modes
^^^^^

=====  ==========================  =======  ==============================
mode   clocks                      scan_en  resets
=====  ==========================  =======  ==============================
func   core_clk 1.35 GHz,          0        functional
       cfg_clk 675 MHz
shift  both clock pins at 200 MHz  1        both pins held at 1 by case
                                            analysis
=====  ==========================  =======  ==============================

In shift mode both reset pins are constant, so the synchronizer flops and
core_rst_q shift like any others and no internal reset is active. scan_en
opens every root gate through its test enable.

Scan chains
^^^^^^^^^^^

The flow replaces every flop with its scan twin and stitches 16 chains by
location, from scan_in[k] to scan_out[k]. In the RTL scan_out is tied to 0
and scan_in is unread. Chain 15 holds the cfg_clk flops and chains 0 to 14
the core_clk flops, at most 2,400 flops each, and no chain ends on the first
stage of a synchronizer. The cfg_clk domain has 367 flops in the RTL (366 in
fec_registers and cfg_rst_q), so chain 15 is short. The two flops of each
synchronizer run on core_clk and go on a core chain, the first stage
stitched just ahead of the second. The planned 30,000 core flops
give about 2,000 a chain.

Once the clock tree is built, the chains are stitched again in the order of
the tree. Consecutive flops share a leaf buffer wherever they can, and the
leaves of each root branch are walked by location, so that a chain link sees
almost no skew. Gate domains do not bind the order, because scan_en opens
every gate while the chains shift. Where a chain passes from one root branch
to the next, a lockup latch (DLLx1) clocked from the launching flop's leaf
passes the bit while that clock is low. The bit then reaches the next branch
half a cycle after the launching edge, whatever the skew between the
branches, and the latch adds no shift cycle. The latches are the only
latches of the netlist.

Four-state reset check
^^^^^^^^^^^^^^^^^^^^^^

scripts/xprop/ holds a short four-state simulation of the whole design
(xprop_tb.sv and its file list). It starts from unknown state, holds both
reset pins low for their minimum lengths and drives every input, with LLR
traffic and an AXI master that raises bready and rready only after the
response is valid. After each reset ends it checks in every core_clk cycle,
for 400 cycles, that dec_valid, dec_start, dec_uncorrectable,
s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready and s_axi_rvalid
are neither X nor Z. It passes only on its own pass line. The make targets xprop and xprop-bad
(tools/xprop.mk) run it on the design and on a copy of one RTL file with one
reset removed (by default s_axi_bvalid in fec_registers.v), which must fail
on an unknown output.

The runs on the committed RTL with every unit, seed 1, 1,500 checked cycles:

==========================================  ================================
run                                         result
==========================================  ================================
design                                      pass, with 408 output beats,
                                            145 writes and 215 reads
copy without the reset of s_axi_bvalid      fail, s_axi_bvalid unknown in
(fec_registers.v)                           all 1,500 cycles
copy without the reset of issuing           fail, dec_valid, dec_start and
(rs_readout.v)                              dec_uncorrectable unknown
==========================================  ================================

The check only sees a register whose unknown value reaches a control output.
A copy without the reset of send_corrected (rs_readout.v) passed, because
that register is loaded at the first beat of every codeword before it is used.
