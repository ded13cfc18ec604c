Verification
============

The top-level testbench is ``tb/seedsnipe_fec_tb.sv`` (module
``seedsnipe_fec_tb``). It instantiates the block as ``dut`` with its default
``CORES = 3`` and drives it only through its ports. It was written from the
Seedsnipe-FEC specification and the Seedsnipe-FEC interface, without reference
to the RTL, so a disagreement between the two is a design fault.

Stimulus and expected results come from the reference model. Each case in
``tests/cases`` is a set of vector files written by ``model/gen_cases.py`` (see
``tests/cases/README.rst`` for the formats). The bench reads them with
``$readmemh`` from ``tests/cases``, or from the folder that ``+cases=DIR``
names, made at the core count that its parameter ``VECTOR_CORES`` gives (3
by default; ``make latency-cores`` sets both for CORES = 4 to 6). It drives
the stimulus one line a cycle, compares every output beat, measures every
latency and reads the nine counters over AXI4-Lite once the pipeline has
drained.

The sign-off command builds the bench with its simulator (``--binary
--timing``) and runs it once per entry of ``bench.plusargs`` in
``design.json``, from the repository root, with ``+period_ns`` added last. A run passes when its last line is ``BENCH PASS``.
Each error prints a line starting with ``ERROR``, and the run ends with
``BENCH FAIL`` after the last step or after 40 errors. A watchdog ends any run
that is still going after 400,000 core_clk cycles.

Structure
---------

The bench has four processes.

- The main sequence runs the steps of the chosen run. It alone drives the
  inputs, through tasks for the LLR stimulus, the resets and the AXI master.
- The output monitor checks every core_clk edge against the expected beats of
  the current case.
- The AXI monitor checks the slave side of the AXI protocol at every cfg_clk
  edge.
- The watchdog.

Every variable has exactly one writing process, and shared variables are
initialized at their declaration. We keep to that because the simulator
(version 5.046) can fold a value that a process wrote itself into a later
read of that process, even when another process has changed it in between.
An early version of the bench lost its latency count that way.

Clocks and resets
-----------------

core_clk has the period given by ``+period_ns`` (0.7407 ns from the
configuration). The high phase is half the period and the low phase the rest,
both rounded to the 1 ps resolution, so the simulated period is 0.741 ns.
cfg_clk is inverted at every rising edge of core_clk, which gives exactly
twice the period with its rising edges on every other core_clk rising edge,
as from one source.

- LLR inputs change at the core_clk falling edge.
- AXI inputs change at the core_clk falling edge inside the high phase of
  cfg_clk, a quarter of a cfg_clk period after the edge that sampled them.
- Outputs are sampled at the rising edge of their clock, with the values
  that edge captures.
- Reset pins change at core_clk falling edges.

We count the rising edges of each clock from the start of the run. A reset
pin that is first seen low at edge A must have acted on the outputs by the
edges below, which follows from the two-flop synchronizer, the ``core_rst_q``
register on the core side and the output registers. The output monitor
checks that dec_valid, dec_start, dec_uncorrectable and dec_data are zero
from core edge A + 4 until the reset ends, and the AXI monitor checks that
every ready and valid output is low from cfg edge A + 3. Nothing is judged
before the first reset has acted, so the bench also serves runs from a
random start state.

Every run starts with both pins low from time zero, core_rst_n for 8 core_clk
edges and cfg_rst_n for 8 cfg_clk edges, the minimum lengths of the
interface.

For a pin that rises before edge E of its clock, the bench expects an
llr_start at core edge E + 2 to be dropped and one at E + 3 to be accepted,
and an AXI handshake held from within the reset to complete at cfg edge E + 3.

Checks on every run
-------------------

==========================================  =====================================================
check                                       rule
==========================================  =====================================================
output beats                                every beat equals the next line of NAME.out.hex, with
                                            dec_uncorrectable and dec_start, and no beat is left
                                            over or missing after the drain
latency                                     dec_start of RS codeword n is sampled exactly L core
                                            edges after the edge that samples its anchor line,
                                            with L from PARAMS, and every codeword of the run has
                                            the same latency
codeword shape                              68 beats with dec_valid in consecutive cycles,
                                            dec_start on the first only, dec_uncorrectable equal
                                            on all 68
between codewords                           dec_start, dec_uncorrectable and dec_data are 0
                                            whenever dec_valid is 0
PARAMS                                      CORES = 3 (the vectors are made for it) and
                                            0 < L <= 480
counters                                    after each case all nine counters equal
                                            NAME.counts.hex. The read starts 40 core cycles after
                                            the last expected beat or the last stimulus line plus
                                            L, whichever is later
counters in idle                            after the last case, all nine counters are read again
                                            1,000 cycles later and must not have moved (DR-11)
AXI write                                   awready equals wready, is high only while both valids
                                            are, never while a response waits, and bvalid rises in
                                            the next cycle
AXI read                                    arready is high exactly when no read response waits,
                                            and rvalid rises in the cycle after the address
                                            handshake
AXI responses                               bvalid and rvalid stay high with stable bresp, rresp
                                            and rdata until ready, and a response is OKAY or
                                            SLVERR
registered outputs                          dec_* change only in the time step of a core_clk
                                            rising edge and the AXI outputs only in that of a
                                            cfg_clk rising edge
STATUS                                      reads 1 after every case, because every case ends
                                            with the framer locked in the reference model
==========================================  =====================================================

The AXI master holds the response ready low for 0, 1 or 2 cycles in turn, so
the hold rules of the monitor are exercised on every run.

Runs
----

Every case run starts after the reset at minimum length, writes the case's
CONTROL value, clears the counters by writing them, and starts line 0 of the
stimulus a few cycles later. A case that follows another in one run is
preceded by a core reset, so that the RS framer starts locked at phase 0 as
the model assumes.

=========  ==============================================  ===============================================  ============
run        drives                                          checks beyond those of every run                 rows
=========  ==============================================  ===============================================  ============
sustained  230 inner codewords back to back                inner codeword interval and power window         DR-8, DR-9
idle       45 inner codewords, then 3,200 idle cycles      no output and no counter change in idle          DR-9, DR-11
gaps       130 inner codewords with 0 to 29 idle cycles    fixed latency over every gap pattern             DR-9
           after them in turn
noisy      120 inner codewords with residual errors,       RS corrections and one failure, then decisions   DR-9
           RS errors and erasures, core reset, the same    at NORM 0 with no marks, and at NORM 7
           stimulus at NORM 0 with ERASE_EN 0 (norm0),
           core reset, 60 inner codewords at NORM 7
           (norm7)
erasures   crafted RS codewords: up to 30 erasures,        flag on every beat and data uncorrected for      DR-1, DR-9
           overflow, 15 errors, 16, 17 and 20 errors,      16, 17 and 20 errors and for 2e + f = 31
           2e + f = 31
framelock  start two inner codewords off the RS boundary,  lock found, lock regained after a cut codeword   DR-3, DR-9
           a cut codeword, a noise burst, core reset,      and after a burst, latency fixed throughout,
           then the sweep case (random LLRs over 40        then the sweep case's retry of b_L at trial 40
           trials), core reset, then the slipidle case     and its relock, and the slip of slipidle while
           (a cut codeword, then a codeword sent alone     the RS decoder is idle at fixed L
           after 480 idle cycles)
malformed  starts every 3 cycles, missing beats, stray     framing count, then clean decoding at fixed L    DR-4, DR-9
           beats, then 60 clean inner codewords
threshold  the threshold stimulus at THRESH 2 with a        erasures differ with THRESH as the model says,   DR-9
           CONTROL write inside a frame, core reset, the   and a CONTROL write inside a frame leaves that
           same stimulus at THRESH 1, another core         codeword at its setting
           reset, and at THRESH 0
corrlist   30 corrections in the last 100 symbols, then    both correction lists survive back to back       DR-9
           20 in the first 100 of the next codeword,
           core reset, the two plans swapped
registers  register accesses around the short case         see below                                        DR-9, DR-11
resets     the short, sustained and idle cases with        see below                                        DR-5, DR-9
           resets
=========  ==============================================  ===============================================  ============

Threshold run
~~~~~~~~~~~~~

In the reference model, inner codeword 5 (stimulus line 60) is the last one
of the threshold stimulus whose marks differ between THRESH 2 and THRESH 1.
The bench writes CONTROL to 0x0000_0112 (THRESH 1) with the handshake inside
that codeword's frame. The case must still give the THRESH 2 output and
counters, because every codeword keeps the setting sampled at its llr_start
and the later codewords mark nothing at either threshold. A write placed a
codeword earlier changes CNT_ERASED from 6 to 9. After a core reset the same
stimulus runs as the threshold1 case, and after another as the threshold0
case, whose erasure overflow is the only case at THRESH 0.

Registers run
~~~~~~~~~~~~~

- ID reads 0x5EED_FEC1, CONTROL 0x0000_0122 and STATUS 0x0000_0001 after
  reset, and a write to ID changes nothing.
- Byte strobes: byte 0 alone, byte 1 alone, no strobe and bytes 2 and 3 each
  change only the CONTROL fields in the bytes selected, and bits outside the
  fields read 0.
- Address bits [1:0] are ignored.
- A write and a read of CONTROL in one cfg_clk cycle: the read returns the
  value before the write.
- Reads of 0x034, 0x800 and 0xFFC return SLVERR and 0. Writes to 0x034 and
  0xC08 return SLVERR and leave CONTROL unchanged.
- The short case, with its counters, then 2,000 idle cycles with the
  counters unchanged.
- A counter write with no strobe leaves the counter alone. A clear of
  CNT_INNER with a read in the same cycle returns the count before the clear,
  and each other counter is cleared in turn by a write with one strobe bit,
  without changing the next counter.
- Increment, clear and read in one cycle: 64 stray beats in consecutive
  cycles give one framing error a cycle, so every cfg_clk cycle of the stream
  carries an increment. A clear of CNT_FRAMING with a read in the same cycle
  is placed at six points of the stream. The value read and the final count
  must add up to 64 exactly, which holds only when the read returns the count
  before that cycle's increment and the clear keeps it.

Saturation at 0xFFFF_FFFF needs 2^32 events and is not reached by any run.
The run prints a note saying so.

Resets run
~~~~~~~~~~

1. Both resets at minimum length from the start, with an ID read and a
   CONTROL write held at the AXI port and a lone llr_start at core edge E + 2.
   Both handshakes must land on cfg edge E + 3 and the short case, started at
   core edge E + 3, must decode in full. An accepted start at E + 2 would be
   cut by the one at E + 3 and show as one framing error too many.
2. Core reset alone in mid-traffic: the sustained case is cut at line 900,
   after its first RS codewords are out, by a core reset of the minimum 8
   cycles. Stimulus lines go on during the reset and must be dropped. A
   CONTROL write must complete with its handshake inside the reset, and read
   back. After it, no beat may come out, the counters must stay
   as they were over L + 300 cycles (and be nonzero), CONTROL keeps its value
   and STATUS reads 1.
3. The short case after a core reset at minimum length decodes in full with
   the same L and exact counters. A lone llr_start at E + 2 comes 12 cycles
   before the case here. Had it been accepted, it would have opened a frame of
   11 missing beats and put one more inner codeword into the payload stream.
4. Core reset during idle after a partial RS codeword (DR-5): the first 60
   lines of the short case, L + 400 idle cycles in which the gates can close,
   then a core reset and the short case from its first codeword.
5. cfg reset alone in mid-traffic: the idle case runs with THRESH changed
   (it has no unsatisfied checks, so THRESH changes nothing) and a cfg reset
   of 8 cfg_clk cycles at line 430. A CNT_INNER read held through the reset
   must land on cfg edge E + 3 and read at most 1. CONTROL must read
   0x0000_0122. Every output beat must still match. At the end CNT_INNER plus
   the value read just before the reset must not exceed the 45 inner
   codewords, and may fall short only by the inner codewords decoded between
   that read and the end of the reset. No other counter may exceed the case's
   count.
6. cfg reset alone in idle, with a CONTROL read and a CONTROL write held
   through it. Both handshakes land on E + 3, the read returns 0x0000_0122
   (the value before the write), the write takes effect, and every counter
   reads 0.
7. A cfg reset swept over a core event, in 24 trials. The cfg reset pin
   falls 26 to 11 core cycles before one stray beat, so that the reset ends
   while the event crosses to cfg_clk, and 4 cycles before to 3 cycles after
   it, so that the reset starts during the crossing. After each reset,
   CNT_FRAMING must be 0 or 1, and one more stray beat must add exactly 1. An
   event is therefore either cleared or counted once, and never twice.
8. The same sweep with a core reset of 8 cycles whose pin falls 4 cycles
   before to 3 cycles after the stray beat. CNT_FRAMING is cleared by a
   write before each trial, and must again read 0 or 1 and then add exactly
   one.

Figures
-------

Every run prints ``FIGURE latency_cycles`` with the latency it measured, so
the configuration's ``bench_max_latency_cycles`` is the largest over all runs.

===================  =========  =====================================================
figure               run        meaning
===================  =========  =====================================================
latency_cycles       every run  L measured, in core_clk cycles
codeword_cycles      sustained  first to last accepted llr_start of the case, divided
                                by CNT_INNER minus 1. It must be at most 12
power_start_ns       sustained  time of the first dec_start, when every unit is busy
power_end_ns         sustained  time of the last stimulus line
idle_start_ns        idle       start of the idle window, after the drain and the
                                counter reads
idle_end_ns          idle       end of the idle window, 3,200 cycles later
===================  =========  =====================================================

Coverage
--------

The sign-off coverage check builds the RTL with line and branch coverage and
runs the eleven bench runs on it. The target is 90 % for both. We ran it on
three commits:

==========  ==================  ==================  ==========================================
commit      lines               branches            stimulus
==========  ==================  ==================  ==========================================
c98066e     1,251 of 1,259      559 of 567          the CORES = 3 vectors
            (99.4 %)            (98.6 %)
4e61cbb     1,257 of 1,261      562 of 569          sweep case added to the framelock run
            (99.7 %)            (98.8 %)
108e37c     1,255 of 1,259      560 of 567          norm0 and norm7 added to the noisy run
            (99.7 %)            (98.8 %)
adb9ca5     1,334 of 1,338      604 of 608          release 1.2 RTL (runs 026 and 028)
            (99.7 %)            (99.3 %)
aa4460c     1,338 of 1,342      604 of 608          release 2.2 RTL (run 035)
            (99.7 %)            (99.3 %)
==========  ==================  ==================  ==========================================

The totals differ because the RTL changed between the commits. On the
release 1.2 RTL the same four points as before are missed, none of them in
the changed units, and the mutant check catches 28 of 30 over all modules and
19 of 20 in control logic. Its three survivors only hold a root clock gate
open (run 026). On the release 2.2 RTL the mutant draw catches 29 of 30 and
19 of 20, and its two survivors (``gate_closed_q`` of the crossbar stuck
open, ``busy`` of the RS readout stuck at 1) also only hold a root clock
gate open (run 035). Constant
functions and code that CORES = 3 switches off (35 points) are not counted.
No exclusion is set. At 108e37c these points were not reached:

=====================================  =====================================================
place                                  why it is not reached
=====================================  =====================================================
fec_registers_counter.v:50, 51         saturation at 0xFFFF_FFFF needs 2^32 events
rs_framer.v:76, 77 and 185             the sweep returns to u = 1 only after 338 steps, about
                                       185,000 cycles of failing traffic
ldpc_lane.v:211, ``?`` arm             -16 never reaches the core, because the
                                       deinterleaver turns it into -15 ahead of its register
ldpc_lane.v:265, both ``?`` arms       the saturation of Q to 127 and -127. ``|Q|`` stays
                                       below 46 (Seedsnipe-FEC specification, section
                                       Arithmetic)
rs_correction_list.v:173, ``?`` arm    a count above 30. The locator has degree 30 at most,
                                       so the search never finds more than 30 roots
=====================================  =====================================================

No input can reach the last three, so they may be excluded with the reasons
given. With those three exclusions in a copy of the configuration outside the
repository, the check on 4e61cbb gave 1,255 of 1,259 lines (99.7 %) and 558
of 561 branches (99.5 %), and each exclusion matched its points. The first
two places can be reached, but not within the length of a bench run. The
restart of a retried codeword inside the inner codeword of the old boundary
(rs_framer.v:201, 202) was not reached at c98066e, and the sweep case was
made for it.

All eleven runs together take 1.6 s in the simulator at 108e37c, against
the 40 s budget.

Negative checks
---------------

Each check of the bench was seen to fail once against a deliberately broken
stand-in for the design, kept outside the repository, that replays the
expected output. The faults were: one data bit flipped, one codeword a cycle
late, dec_uncorrectable changing inside a codeword, a gap inside a codeword,
data that is not zero between codewords, output that a core reset does not
stop, data that changes at the falling edge of core_clk, a write response
dropped before s_axi_bready, s_axi_arready high while a
read response waits, a read that returns the value after a same-cycle write,
an AXI port that leaves reset a cycle early, a decoder that accepts the
llr_start at E + 2, counters that a cfg reset does not clear, and a counter
that moves in idle. Every fault ended its run with ``BENCH FAIL``.

The sweep case was also run against a copy of the RTL, kept outside the
repository, in which the framer never starts a retried codeword inside the
inner codeword of the old boundary. The framelock run then fails at RS
codeword 123 of the sweep case, with dec_start 478 cycles after its anchor
instead of 358 and wrong data from its first beat on.

The settings cases were run against expectations for a design that ignores
the CONTROL value, made by the reference model at the default CONTROL and
kept outside the repository. With the noisy case's expectations in place of
norm0's, the noisy run fails at RS codeword 3 of norm0, whose
dec_uncorrectable is 1 where norm0 corrects it. With norm7's stimulus
decoded at NORM 2, the run fails on CNT_UNSAT, CNT_ERASED and CNT_CORRECTED
after norm7.

Other core counts
-----------------

The bench holds L to 480 at whatever core count it runs, while the
specification states that limit at CORES = 6. L grows by 36 cycles a core, so
``make latency-cores`` (``tools/latency_cores.mk``) holds the L that PARAMS
gives to a bound of its own at each core count:

``L <= 480 - 36 (6 - CORES)``

The bound is 372 at CORES = 3 and 480 at CORES = 6, so LATENCY_BASE can rise
to 264 at most. A run over the bound fails even when the bench passes it. The
target also requires L to equal ``LATENCY_BASE + 36 CORES`` and the sustained
run to give 12 cycles per inner codeword (run 012). It builds the RTL in the
simulator with a configuration that sets CORES of dut and VECTOR_CORES of the
bench.

========================  ===========  ==========  ===============================
target                    core counts  runs        vectors
========================  ===========  ==========  ===============================
``make ci-latency``       3            registers   ``tests/cases``
``make latency-cores``    3 to 6       all eleven  written by the model into the
                                                   build folder
``make bench-cores6``     6            all eleven  ``tests/cases/cores6``
========================  ===========  ==========  ===============================

CI runs the first, and the release run (``make signoff``) the second with its
own checks. ``make latency-bound-bad``, which CI and ``make latency-cores-bad``
both run, copies the RTL with LATENCY_BASE 265. That puts L one cycle over the
bound at every core count. The copy runs at CORES = 3, where the bench passes
it, and the target must print this line:

.. code-block:: none

   bound: cores 3  registers  FAIL: PARAMS gives L 373, above the bound of 372

``tests/cases/cores6`` holds the model's vectors at CORES = 6. Seven of their
files differ from those of ``tests/cases``, in the noisy, norm0, framelock and
sweep cases. The block at CORES = 6 fails the noisy and framelock runs on the
CORES = 3 vectors, on decoded data. On the RTL of 72dfd7e, all 44 runs of
``make latency-cores`` and all eleven of ``make bench-cores6`` pass, with L =
358, 394, 430 and 466 at CORES = 3 to 6.

Level ``seedsnipe_fec_c6`` is the block at CORES = 6. Its design file
``design_c6.json`` sets the define FEC_CORES to 6, which the top's CORES
default reads, and runs the locked bench ``tb/seedsnipe_fec_c6_tb.sv`` (the
CORES = 3 bench with VECTOR_CORES = 6) on ``tests/cases/cores6``, with
``+cases=tests/cases/cores6`` on each of the eleven runs. A twelfth run plays
``tests/cases/cores6_clip`` under the short test. Its eleven inner codewords
each make one bit depend on the min tree's clip of a Q of -33 in row 9 of
lane 2, which the other CORES = 6 vectors never reach in core 1, where the
mutant check of run 029 left the clip stuck at 0 alive. With that clip stuck
at 0 in core 1 alone the bench fails on the case (CNT_UNSAT, CNT_ERASED and
CNT_CORRECTED each 2, want 0), and all eleven runs on ``tests/cases/cores6``
pass (``tests/cases/cores6_clip/README.rst``). The whole bench of the level
passed in the sign-off simulator on the RTL of ``e4978e7`` with the eleven
runs (run 029); the twelfth ran in the simulator alone until run 030.

Bypass correction (release 2.1)
-------------------------------

The ECO build of release 2.1 is checked by a copy of the CORES = 6 bench that
``eco/bypass_correct/tb.patch`` changes, on the RTL that
``eco/bypass_correct/rtl.patch`` changes, with vectors of the reference model
that ``eco/bypass_correct/model.patch`` changes (``tests/cases/cores6_bypass``,
written by ``gen_cases.py --bypass``). make applies the patches to copies, so
``tb/``, ``model/`` and ``rtl/`` stay those of 2.0. Among the locked lines the
patch changes only CONTROL's field mask (0x137 to 0x337) and the readback of
the write of 0xFFFF_FEC8 with every strobe (0 to 0x200).

The sign-off design check allows 12 runs, and the 2.0 bench has 12, so the four
new tests are chained onto four short runs by ``+then=NAME`` with
``+then_cases=tests/cases/cores6_bypass``. A chained test starts from both
resets and from the state of a new run, so it makes the checks of a run of its
own, and the latency figure covers every codeword of the run.

=================  ===========  ==============================================================
test               chained to   checks
=================  ===========  ==============================================================
bypass             gaps         correctable codewords sent uncorrected with the flag on every
                                beat, a failed codeword, CNT_CORRECTED unchanged, CONTROL kept
                                through a core reset
bypass_write       erasures     CONTROL writes placed 5 and 6 cycles ahead of a first beat
                                (old and new value), never a change inside a codeword
bypass_lock        malformed    an RS codeword sent out of lock with the bit set is flagged
bypass_cfgreset    short        cfg_rst_n alone in mid-traffic clears the bit, the codeword
                                being sent keeps it, later ones are corrected again, counters
=================  ===========  ==============================================================

- On the patched RTL all 12 runs pass with L = 466 and one codeword every 12
  cycles, and the 2.0 runs give the 2.0 outputs with the bit at 0.
- On the 2.0 RTL (``make CORES=6 functional-eco-bench-bad``) exactly the
  registers run and the four runs that carry a bypass test fail, each first
  in the part that the change touches (registers: ``0x008 reads 0x00000000,
  want 0x00000200``; bypass_write: beat 0 of RS codeword 2 flagged 1 against
  3).
- The take boundary of the interface (k >= 6) and the cfg reset's clearing
  edge were held against vectors of model copies that take the write at 5 or
  7 cycles, or clear 3 or 5 cycles after the reset's first edge. Each of them
  fails on the patched RTL.
- The mutant check on the patched RTL caught 28 of 30 and 19 of 20 in control
  logic, with no mutant drawn in the new logic. Two further draws over the
  changed modules alone caught every mutant of the new logic (bypass_taken,
  bypass_stage, bypass_flag, the change count, mask_select,
  cfg_bypass_correct and ev_corrected). No draw landed on CONTROL's read bit
  9, which the registers run's 0x200 readback covers.

Not checked for the ECO: bypass at settings other than NORM 2, THRESH 2 and
ERASE_EN 1; exact counters around a cfg reset (bounds only, as in the resets
run); the four-state reset check, which cannot see a missing reset on the new
flops, since each reaches an output only behind dec_valid.

Reset entry of the AXI port
---------------------------

cfg_rst_n enters the design through one synchronizer, ``u_cfg_rst_core_sync``
(two flops on core_clk). Its output cfg_rst_early loads the three AXI readies
low at the next cfg_clk edge, and cfg_rst is registered from it on cfg_clk, so
cfg_rst clears the responses, CONTROL and the counters exactly one edge later.
F is the first cfg_clk edge that samples the pin low as the synchronizer sees
it, and E the first that samples it high again. The port must meet this
window:

===============  ==============================================================
cfg_clk edge     rule
===============  ==============================================================
F - 1 to F + 1   handshakes close under the AXI rules, each answered in the
                 next cycle
F + 1            awready, wready and arready loaded low
F + 2 to E + 2   every ready low and no handshake
F + 2            responses, CONTROL and counters cleared, so a response not
                 taken by then is dropped
E + 3            a request held through the reset is taken
===============  ==============================================================

In addition, no handshake may close in a cycle in which cfg_rst is asserted.

The top-level testbench's master is idle whenever cfg_rst_n falls, so we check
reset entry with a master that goes on requesting in a testbench of its own,
``tests/units/tb_cfg_reset_entry.sv`` (design review RE-1), written from the
rule of the Seedsnipe-FEC interface, section Resets. It instantiates
seedsnipe_fec at CORES = 3, drives it through its ports, keeps core_rst_n high
after the first reset and leaves the LLR inputs idle. The master is not reset
with the port.

The testbench makes 240 cfg resets of 8 to 10 cfg_clk cycles in each of two
cases. cfg_rst_n falls at six phases after edge F - 1 (1 ps after it, 1 ps
before and after the core_clk edge in the cycle, half and one and a half
core_clk periods after it, 1 ps before F) and rises at the same six phases.
For each phase there is a write of 0x107 to CONTROL, a read of ID, both, or
the read one edge after the write, started after each edge from F - 3 to
F + 1, with the response readies high or held low for four cycles.

==================  ==========================================================
case                input of u_cfg_rst_core_sync
==================  ==========================================================
pin delay 0 ps      the port cfg_rst_n
pin delay 10 ps     cfg_rst_n delayed by 10 ps, so a pin that moves 1 ps
                    before a cfg_clk edge moves F or E one edge later
==================  ==========================================================

In the late case the testbench forces the first stage of
``u_cfg_rst_core_sync`` (``stage1``) to a flop of its own on the same clock,
fed by the delayed copy. The input ``d`` is not forced, because the simulator
collapses that port with the net cfg_rst_n, and a force on it would delay the
pin for every load. At every core_clk edge the testbench checks that the first
stage took its input of the case, and the late case must make it differ from
the port at some edges (160 in the run).

Every cfg_clk edge is checked against the window, both channels in full, and
``dut.cfg_rst`` is read to catch a handshake that closes while it is asserted.
After each reset CONTROL must read 0x107 if a write was held through the
reset and 0x122 otherwise. A run fails if any count of the sweep (a handshake
at F - 1, F and F + 1 on each channel, a response dropped at F + 3, a held
request taken at E + 3) stays at zero in either case.

``make reset-entry`` runs the testbench on ``rtl/``. ``make reset-entry-bad``
runs it on a copy of the RTL patched with
``tests/cases/reset_entry_bad/unmend.patch``, which gives cfg_rst its own
synchronizer on cfg_clk (``u_cfg_rst_sync``) and takes cfg_rst_early out of
the read ready. With the pin at the synchronizer the copy lets reads close at
F + 2, where cfg_rst clears their response. With the pin late, its cfg_clk
synchronizer sees the pin one edge ahead of ``u_cfg_rst_core_sync``, so a
write closes at F + 1 with cfg_rst asserted and gets no response. The bad
target fails unless the testbench fails and both faults are among its errors.

=====================  ==========  ===========================================
target                 RTL         result
=====================  ==========  ===========================================
``reset-entry``        rtl/        pass in both cases, no handshake in the
                                   reset, none without a response
``reset-entry-bad``    bad copy    fails as it must, 36 reads at F + 2 without
                                   a response (pin delay 0 ps), 6 writes at
                                   F + 1 without a response (pin delay 10 ps)
=====================  ==========  ===========================================

Both targets run in CI and take about a second each. The testbench runs on
``rtl/`` at CORES = 3 only. The register block is the same at every core count
and in the patched RTL of the ECO build, where the testbench was not run. In
the zero-delay simulation the six phases give two behaviours with the pin at
the synchronizer (the pin before or after the core_clk edge inside the cycle).
The late case delays only the input of ``u_cfg_rst_core_sync`` by one value,
and metastability is not modelled.

Not checked by the bench
------------------------

- Counter saturation at 0xFFFF_FFFF, which no run can reach.
- The framer sweep past u = 338, which takes about 185,000 cycles of
  failing traffic. The sweep case stops at trial 40.
- A CONTROL write that takes effect from the next llr_start on a codeword
  whose result depends on it. The model gives no vectors for a setting that
  changes inside a case, so only the write that must not act is checked.
- NORM values other than 0, 2 and 7. ERASE_EN 0 is run only in the norm0
  case, together with NORM 0.
- Scan shift (scan_en is held at 0) and the scan_out ports.
- CORES other than 3 in the sign-off command's runs of the release
  configuration. The simulator runs the bench at CORES = 4 to 6 (section
  Other core counts).
- Latency and counters against the model in cases with a cfg reset in
  mid-traffic, where the bench checks bounds only.
- Timing. The bench is a zero-delay simulation of the RTL, and of the
  netlists in gate-level simulation.
