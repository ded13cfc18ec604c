Registers
~~~~~~~~~

fec_registers holds every software-visible register of the block on cfg_clk,
behind one AXI4-Lite slave. It drives the CONTROL settings to the
deinterleaver and counts the events of the core domain in nine saturating
counters. The register map and the outcome of colliding requests are given in
the Seedsnipe-FEC interface, sections Registers and Requests that meet. This
chapter gives how the unit meets them.

The unit has two parts. The cfg side holds the AXI port, CONTROL, the counters
and a toggle flop. The core side is a small collector on the ungated core_clk
that turns the one-cycle events of the core units into one sum for each
cfg_clk cycle. There is no synchronizer between the two, because cfg_clk is
core_clk divided by two from one source and every path between them is timed
as an ordinary one-period path.

AXI port
^^^^^^^^

Every AXI output is a register. s_axi_awready and s_axi_wready come from one
flop, which is set in the cycle after both s_axi_awvalid and s_axi_wvalid are
seen high while no write response is waiting, or while the waiting response is
being taken. The flop is high for one cycle only. AXI holds both valids until
their handshake, so that cycle is the handshake, and the register is written at
its closing edge.

==========================================  =========================================
cycle                                       write channel
==========================================  =========================================
t                                           awvalid and wvalid high, bvalid low or
                                            bready high
t + 1                                       awready and wready high, register written
                                            at the closing edge
t + 2                                       bvalid high, bresp valid
bvalid and bready high (cycle u)            response taken
u + 1                                       awready and wready can be high again
==========================================  =========================================

s_axi_arready is high in every cycle in which no read response is waiting.
The read data and response are registered at the closing edge of the address
handshake, from the register values of that cycle, and s_axi_rvalid is high
from the next cycle until s_axi_rready. With the response taken at once,
either channel completes one transfer every two cfg_clk cycles, and the two
channels run independently. Both readies are low through a cfg reset
(section Resets).

Because the read samples at the same edge at which a write or an increment is
applied, a read always returns the value before them. A write to a counter
with any strobe set loads the counter with the increment of that cycle
instead of adding it, so an increment that meets a clear is kept.

An address is in the map when bits [11:6] are zero and the word index in bits
[5:2] is at most 12. Any other address returns SLVERR. Its read data is 0 and
its write changes nothing. Writes to ID, PARAMS and STATUS are accepted with
OKAY and change nothing.

Settings and status
^^^^^^^^^^^^^^^^^^^

cfg_norm, cfg_thresh and cfg_erase_en are the CONTROL flops themselves. The
deinterleaver samples them at each accepted llr_start on core_clk, over a path
of one core_clk period. STATUS bit 0 reads the RS decoder's rs_locked register
directly into the read data register, also over one core_clk period. STATUS
therefore shows the framer's state of the handshake cycle and has no reset of
its own. It reads 1 after a core reset because the framer is locked then.

Event path
^^^^^^^^^^

We number the core_clk edges so that the cfg_clk rising edges are the even
ones. Core cycle n is the cycle that starts at edge n. An event is visible in
cycle n when the unit's event register holds it after edge n. A pair is the
two core cycles 2m and 2m + 1 of one cfg_clk cycle, so every pair ends at a
cfg_clk edge.

The cfg side has a flop (cfg_toggle) that inverts at every cfg_clk edge. The
core side samples it into toggle_seen at every core_clk edge. Their XOR
(pair_first) is high in exactly the core cycles that start at a cfg_clk edge.
The collector and the counters then work as follows, for each of the nine
counters.

===========  ========  ==================  ============================================
register     clock     loaded at edge      holds
===========  ========  ==================  ============================================
event_q      core_clk  every edge          the event of the cycle before
first_half   core_clk  every edge          event_q of the cycle before, which at edge
                                           2m + 3 is the event of cycle 2m
pair_sum     core_clk  2m + 3              first_half plus event_q, the events of
                                           cycles 2m and 2m + 1, and 0 after every
                                           other edge
increment    cfg_clk   2m + 4              pair_sum
counter      cfg_clk   2m + 6              counter plus increment, saturated at
                                           0xFFFF_FFFF, or the increment alone when
                                           the counter is cleared in that cycle
===========  ========  ==================  ============================================

The events of the cfg_clk cycle that starts at edge 2m are in the counter
after the third cfg_clk edge that follows, edge 2m + 6. A read whose address
handshake is in the cfg_clk cycle that starts at edge 2m + 6 or later returns
them. The events of one core_clk cycle therefore reach a counter within 3
cfg_clk cycles, which meets the 6 cycles given in the interface.

The landing register event_q gives the wires from the RS decoder, which sits
at the far side of the die, a full core_clk period with no logic behind them.

pair_sum is loaded in one cycle of every two and cleared in the other
(DR-11). pair_first is never high in two cycles in a row, so first_half has
always been loaded with the right event when pair_sum takes it. A pair sum is
present for one core_clk cycle only, the one that ends at the cfg_clk edge
that samples it, and is zero in every other cycle. The cfg side therefore
adds each pair of core cycles once, and every core cycle lies in one pair,
so no event is lost or counted twice. A source held at a nonzero value is
added in every pair. The units give each event for one cycle once the core
reset has acted, so only a unit still in its power-up state can hold one
(Seedsnipe-FEC interface, section Resets).

The paths between the clocks are all of one core_clk period and carry no
exception:

- cfg_toggle to toggle_seen and through pair_first to the collector's flops.
- pair_sum, launched at the odd edge 2m + 3, to increment at the cfg_clk edge
  2m + 4.
- rs_locked to the read data register, and the CONTROL flops to the
  deinterleaver.
- cfg_rst_early, from u_cfg_rst_core_sync in the top, to the ready flops
  and to cfg_rst (section Resets).

Resets
^^^^^^

A cfg reset clears the AXI port, CONTROL, the increments and the counters,
and holds cfg_toggle at 0. pair_first then stays low, so the collector keeps
running but never loads pair_sum. After the reset the toggle starts again
and pair_first is right from the second core cycle on. The first events that
are counted are those of the first cfg_clk cycle in which cfg_rst is low,
which with cfg_rst_n rising before cfg_clk edge E is the cycle that starts at
edge E + 1. In general an event is counted when cfg_rst is low in its own
cfg_clk cycle and in the two that follow. This rule needs a reset of at least
two cfg_clk cycles, which the minimum length gives with margin. Events in the
last two cfg_clk cycles before a reset never reach a counter, which the reset
clears in any case.

cfg_rst_early is the output of u_cfg_rst_core_sync, the one synchronizer of
cfg_rst_n, and cfg_rst is its cfg_clk register, so cfg_rst follows it by
exactly one cfg_clk edge at entry and exit. While cfg_rst_early is high,
write_ready (which drives s_axi_awready and s_axi_wready) and s_axi_arready
are loaded low. They are loaded low at F + 1, one edge before cfg_rst clears
the responses and CONTROL at F + 2, so the last handshake on either channel
closes at F + 1 and is answered like any other (Seedsnipe-FEC interface,
section Resets). At reset exit cfg_rst alone decides when the readies
return.

A core reset does not act on the unit. The core units clear their event
registers at the first edge of their reset, and the collector, which has no
reset, empties itself within three edges because its sum is cleared whenever
it is not loaded. Events that were registered before the reset took effect still
reach the counters, and none arrive during the reset, so a core reset alone
neither loses nor adds an event. The core_rst port of the unit is unused for
this reason.

Verification
^^^^^^^^^^^^

The unit testbench tests/units/tb_fec_registers.sv drives the unit alone
against a cycle model of the AXI rules above and of the counter rule of the
Resets section. It uses random events in every core cycle (all nine inputs,
with ev_erased and ev_corrected at random values), a random AXI master that
holds its valids until the handshake, with random addresses (some outside
the map), strobes and response readiness, cfg resets of 2 to 10 cycles at
random times and in the middle of transfers, and core reset pulses. Every
output and every counter is compared at every cfg_clk edge. These runs were
made in the simulator that the sign-off bench uses, and one short run of the
first seed (50,000 cfg_clk cycles) in the four-state simulator:

==============================================  ===============  ======
run                                             cfg_clk cycles   result
==============================================  ===============  ======
seeds 1 to 5, cfg_clk edges on even core edges  200,000 each     pass
seeds 1 to 5, cfg_clk edges on odd core edges   200,000 each     pass
saturation, every event input at its maximum    2,200,000        pass
in every cycle (+saturate=1)
==============================================  ===============  ======

Each random run contains about 4,900 clears that meet a nonzero increment,
10,400 counter reads that meet one, 3,100 writes and reads of one register in
one cycle, and 300 cfg resets that cut a transfer. The testbench failed, as it
must, on each of these copies of the unit: the pair sum held instead of
cleared, the toggle without its reset, the pair phase inverted, the write
ready ignoring a waiting response or raised twice, the read ready one cycle
late, a clear that drops the increment, the increment without its reset, the
strobe of byte 1 ignored, read data not forced to 0 outside the map, and (in
the saturation run only) the saturation removed.

The model loads both readies low while cfg_rst_early is high, which the
testbench raises one cfg_clk cycle ahead of cfg_rst at reset entry and exit.
It fails on a copy of the unit without the write ready's term (seed 1) and
on a copy without the read ready's term (first error at cfg_clk cycle 637). With
the read ready's term in the RTL, the runs of the table were made again in
the four-state simulator and pass; they were not made again in the
simulator of the sign-off bench. Not checked by these runs: a cfg reset of a single cycle, which is
shorter than the minimum and for which the counting rule does not hold, and
the unit inside the full design, which the four-state reset check and the
top-level testbench cover, and cfg_rst_early at the half cfg_clk cycle of the
design. The reset entry of the full design, with a master
that goes on requesting, has its own testbench,
tests/units/tb_cfg_reset_entry.sv (Design review, RE-1).
