Decoder core
~~~~~~~~~~~~

ldpc_core holds three codewords, one in each of three regions of its banks,
and runs one layer pass of 12 cycles in every window. A pass reads one group
(three block columns) a cycle, adds the record of the previous pass, rotates
the values to the rows of the new layer, removes the layer's old message and
writes the result back five cycles after the read. The minimum tree follows
the written values and leaves the new record in the message bank before the
codeword's next pass. In window N1 the arriving codeword enters from the
crossbar and the departing one is read out of the same region.

The unit has four modules besides the top: ldpc_control (window schedule,
memory control, readout control), three ldpc_lane (lane i serves block column
3g + i), ldpc_min_tree, and ldpc_rotator, which the lanes use.

Ports
^^^^^

=============  =====  =====  ===============================================
port           dir    width  function
=============  =====  =====  ===============================================
clk            in     1      ungated clock, enable flop and sync countdown
gated_clk      in     1      root-gated clock of the core
rst            in     1      internal core reset
xb_sync        in     1      start of window N1
xb_valid       in     1      group of the arriving codeword present
xb_first       in     1      group 0, in the xb_sync cycle
xb_data        in     240    ``xb_data[80i + 5r +: 5]`` = row r of column 3g + i
xb_norm        in     3      valid with xb_first
xb_thresh      in     2      valid with xb_first
xb_erase_en    in     1      valid with xb_first
xb_anchor      in     9      valid with xb_first
cr_valid       out    1      group of decisions present
cr_first       out    1      group 0, CORE_OUT_DELAY cycles after xb_sync
cr_data        out    48     ``cr_data[16i + r]`` = row r of column 3g + i
cr_thresh      out    2      valid with cr_first
cr_erase_en    out    1      valid with cr_first
cr_anchor      out    9      valid with cr_first
clock_enable   out    1      root gate enable, from a flop on clk
=============  =====  =====  ===============================================

Pipeline
^^^^^^^^

Cycle numbers below count from window cycle 0, the cycle in which the bank
read of group 0 is at the macro inputs. The core places cycle 0 three cycles
ahead of xb_sync, so that xb_sync is seen in cycle 3. Group g of a pass goes
through these stages:

=====  ========  ==============================================================
stage  cycle     work
=====  ========  ==============================================================
I      g - 1     bank address, ce and we registers for the read of group g
R      g         bank read
R      g + 1     lane read register behind the 2:1 set mux, and the magnitude
                 of msg(R(k-1)) chosen for each row
A      g + 2     ``P = Q + msg(R(k-1))``
S      g + 3     rotate 16 entries of 11 bits by ``s(l_k, j) - s(l_(k-1), j)``,
                 and msg(R(k-3)) resolved for each row
B      g + 4     ``Q_k = sat127(P - msg(R(k-3)))``, new sign bit, bank write data
W      g + 5     bank write
T0     g + 5     ``min(|Q_k|, 15)`` of the three columns, XOR of their signs
T1     g + 6     per row, sort of the three columns
T2     g + 7     per row, merge into the running min1, min2, idx and par
N      g + 8     normalization into the record register
=====  ========  ==============================================================

The record of the pass is complete in the record register in cycle 20 and is
written to the message bank then, which is cycle 8 of the next window.

We keep these choices in the arithmetic, none of which changes a result:

- P is held in 8 bits. It holds the LLR and at most three messages, so ``|P|``
  stays below 61 (specification, section Arithmetic). The difference in
  stage B is formed in 9 bits and saturated to -127..127.
- Stage A takes the sign of msg(R(k-1)) from Q[7]. The bank word was written
  by pass k - 1 with sgn(l_(k-1)) = sign(Q_(k-1)), so the two bits are always
  equal.
- Stage A passes the three sign bits on in the order l_k, l_k + 1, l_k + 2.
  Stage B then finds sgn(l_k) at a fixed place and puts the bits back in
  layer order when it writes sgn(l_k).

A control word (group, region, layers, pass flags) travels beside the data
through registers from stage I to stage N, so each stage has the context of
its own group across window boundaries. The context of the next window is
prepared from the round table in every cycle and taken at group 0 of stage I.
Controls with a wide fan-out (group, layer, rotator amount) are registered
again inside each lane, and NORM inside each row of the minimum tree.

Posterior banks
^^^^^^^^^^^^^^^

Set p holds the groups with g mod 2 = p, and lane i of the set holds block
column 3g + i. Bank gen_set[p].gen_lane[i].u_post_bank uses 18 of its 64
words:

- address ``6 region + floor(g/2)``
- entry r (bits 11r to 11r + 10) is Q in bits 7:0 and sgn(0), sgn(1) and
  sgn(2) in bits 8, 9 and 10
- bits 255:176 are written as 0
- entry r is row r of the layer last applied. The first pass rotates the
  natural-order LLRs by s(0, j).

Group g is read in cycle g and written in cycle g + 5. Both sets see one access
in every busy cycle, and because five is odd the read and the write of a cycle
always fall on different sets. The window has an even length, so this holds
across window boundaries as well. No bank is therefore read and written in the
same cycle, and a read never meets the undefined read data of a write cycle.
The testbench checks this in every cycle.

Message bank
^^^^^^^^^^^^

u_msg_bank holds nine records at ``address = 3 region + layer``. Row r of a
record is bits 15r to 15r + 14:

========  ==========  ==================================================
bits      field       meaning
========  ==========  ==================================================
3:0       min1        normalized
7:4       min2        normalized
13:8      idx         ``{g, i}`` of the minimum, that is column 3g + i
14        par         XOR of the signs
========  ==========  ==================================================

idx is held as group and lane rather than as the column number. The order is
the same, so the lowest-column tie rule is kept, and the column match becomes
a 4-bit compare with a constant lane. The record is internal to the core.

A window makes at most three accesses:

=========  ==============================  ==================================
cycle      access                          taken into registers
=========  ==============================  ==================================
11 before  read R(k-1), or R(C) of the     idx, min1 and min2 at the end of
           departing codeword in N1        cycle 0, par at the end of cycle 1
1          read R(k-3), only for k >= 4    all fields at the end of cycle 2
8          write the record of the
           previous window
=========  ==============================  ==================================

Cycle 0 has no access, because par of R(k-1) is taken from the held macro
output one cycle after the other fields. The split is needed because the
magnitudes for stage A are chosen a stage ahead, while stage A of the previous
window's group 11 still uses the old par in cycle 1.

Pass k + 1 is at least two windows after pass k, in window w + 2 or later
when pass k is in window w. R(k) is written at cycle 8 of window w + 1 and read
for pass k + 1 at cycle 11 of window w + 1 or later, so it is in place at
least three cycles ahead. msg(R(k-3)) is forced to zero in stage S unless a pass with
k >= 4 is there, whatever the registers hold.

Regions and window schedule
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The arriving codeword takes region round_region, a counter that steps at each
round. A codeword of age a (N = 0, M = 1, O = 2) is in region
``(round_region - a) mod 3``. The window of the round and its table
(specification, section Decoder core schedule) give the age and pass k of the
window, so its region, ``l_k = (k - 1) mod 3`` and ``l_(k-1)``. Each region
keeps a valid bit, NORM, THRESH, ERASE_EN and the anchor, written at
xb_sync. A region that is not valid does no pass and no readout.

Window N1
^^^^^^^^^

The arriving codeword bypasses stage A. From xb_sync on, its groups come from
xb_data into stage S in consecutive cycles, -16 read as -15, with the sign
bits at 0, and are rotated by s(0, j). Stage B sees R(k-3) = 0, and the
codeword writes each word five cycles after the departing codeword has read
it.

The departing codeword uses the read slot of the window. Stage A forms
``Q_C + msg(R_C)`` and the sign of each value is rotated back to natural
order by a 1-bit rotator by ``-s(l_C, j)``, with l_C = (CORES - 1) mod 3,
into the cr_data register. Group g is visible in cycle g + 4, so

``CORE_OUT_DELAY = 1``

and cr_first is visible one cycle after xb_sync, 36 CORES + 1 cycles after
the codeword's own xb_sync. cr_thresh, cr_erase_en and cr_anchor are taken
from the region in cycle 2, before the arriving codeword replaces them, and
held through cr_first. cr_data carries the rotated signs in every cycle and
means something only with cr_valid.

Clock gating and restart
^^^^^^^^^^^^^^^^^^^^^^^^

Every flop of the core and the seven macros are on gated_clk, apart from the
root gate's enable flop and a countdown on clk. A gated flop must change in
a cycle with

``xb_sync | xb_valid | (|region_valid) | readout in flight | cr_valid``

where "readout in flight" is the readout flag in the held window context or
in the control words of stages R, A and S. The core therefore needs its gate
only while it holds a codeword, until the last cr_valid has returned to 0.

clock_enable is the inverted output of gate_closed_q, a flop on clk that
holds the inverted enable. It is loaded with rst or the need of the next
cycle. ldpc_control gives that need for every term but xb_sync:

``xb_valid | (|region_valid) | readout flag of the issue word and of stages R, A and S``

The readout flag moves one stage a cycle, the held window context takes the
issue word, and a region turns valid only with xb_valid, so each term of the
next cycle is known. xb_sync comes from the crossbar with no warning, but
exactly every 12 CORES cycles. A countdown on clk (sync_wait, 7 bits) is
loaded with 12 CORES - 2 at each xb_sync, counts down, and at 0 opens the
gate for the next cycle. After reset it rests at 0 until the first xb_sync,
so the gate stays open until then (less than 12 CORES cycles with the
crossbar's timebase). In idle the gate opens for the xb_sync cycle alone.
An assertion fails when the need is high while the gate is closed. The macro
ce registers are 0 when the gate closes.

The issue counter stops behind a closed gate. xb_sync sets it to the value
of cycle 3 of window 0, so every round starts aligned, but a codeword that
arrives at a stopped core may find the counter out of step for its first
window. Three measures cover that case:

- The pass of the arriving codeword is run by its own sequencer, started by
  xb_sync, not by the issue counter.
- Stage S takes xb_data whenever no pass of a held codeword is due there, so
  its select is a register and needs no warning of xb_sync.
- When no pass is due in stage S, the lanes set the rotator amount for group 0
  of a first pass. An xb_sync without a codeword does not start the sequencer,
  so that value is in place whenever the gate opens again.

Timing notes
^^^^^^^^^^^^

- The lane read register takes the macro output through the 2:1 set mux only.
- Bank and message bank address, ce, we and write data come straight from
  registers.
- xb_data is the only input that feeds logic between regions: the row
  register of the crossbar, the LLR clamp, the bypass mux and the four rotator
  levels of stage S.
- Stages A and B each hold an XOR pair, one adder and, in B, the saturation.
  The message magnitudes and signs are chosen in the stage before.

Synthesis of ldpc_core alone at CORES = 6 (settings of tools/synth.tcl, slow
corner, the clock on gated_clk, 5% derate, 200 ps input and output delay, RTL
of commit 37421e6) met the 740.7 ps clock by the synthesis layout estimate
with a setup uncertainty of 190 ps, which stands for the 550 ps stage budget.
This is an estimate, and its macro paths rest on the abstract SRAM models.

Sizes
^^^^^

The same synthesis run with the 22 ps uncertainty of the functional
constraints gave 17,349 cells, of which 4,274 are registers. Built for the
190 ps margin, the core takes 18,260 cells. Both are well above the
architecture's estimate of 11,000 cells for a core.

=====================  =========  ==================================================
part                   registers  content
=====================  =========  ==================================================
three lanes            2,658      read register (176), A, S and B registers (176
                                  each), magnitudes and signs of both messages (144),
                                  decisions (16), local controls (22), per lane
minimum tree           913        per row 13 bits after T0, 11 after T1, 15 running,
                                  15 record, NORM copy (3)
record registers       480        R(k-1) and R(k-3), 240 bits each
control                about 220  control words, window context, region state,
                                  bank and message bank control, cr side fields
=====================  =========  ==================================================

The largest blocks of logic are the three 11-bit rotators (2,112 generic
gates in a generic-gate synthesis of the same RTL) and the 32 normalizers
(about 1,800 generic gates, 56 for the normalizer function alone).

Memory use is 18 of 64 words of each posterior bank (176 of 256 bits) and
9 of 64 words of the message bank (240 of 256 bits).

Verification
^^^^^^^^^^^^

tests/units/tb_ldpc_core.sv runs the core behind its root gate and compares
it with the reference decoder (model/fec_model/ldpc.py, ``run(llr, CORES,
norm)``). tests/units/core_vectors.py writes the codewords: encoded words over
AWGN at three noise levels, full-scale words with a few flipped bits and -16
LLRs, random LLRs and words of extreme values, each with a random NORM,
THRESH, ERASE_EN and anchor. The testbench checks in every cycle:

- cr_valid and cr_first against arrival + 36 CORES + CORE_OUT_DELAY
- cr_data of every beat, and the side fields with cr_first
- every record at the message bank inputs against the reference record of
  that pass (idx as ``{g, i}``), in the cycle that the round table of the
  specification gives, and no record write at any other cycle
- cr_valid low whenever clock_enable is low
- that no bank set has a read and a write request in one cycle, and that the
  message bank never has a read and a write in one cycle

tests/units/tb_ldpc_lane.sv drives stages A and B of one lane with 5,472
directed cases of Q, message magnitudes and signs, 1,008 of which saturate.

tests/units/run_ldpc_core.sh runs the lane testbench and the core testbench
at CORES = 3, 4, 5 and 6 with 48 rounds of full, gapped and random traffic,
one run whose first xb_sync comes at another phase after reset, and one with
a core reset in the middle of the run. The gapped traffic leaves the core
empty for four rounds and more, so codewords arrive at a stopped counter.
Five runs on broken inputs must fail, and do: a corrupted expected beat, a
corrupted record, a missing vector folder, vectors made for another CORES and
a lane reference that saturates at 126.

A mutation probe of 25 single changes to the RTL (tie rules, normalization,
clamp of -16, saturation, sign handling, masks, schedule flags, gating terms,
restart defaults) was run against these tests. 23 are caught.

Known weaknesses:

- The saturation in stage B never acts with 5-bit LLRs, so only the lane
  testbench reaches it, not a run through the core's ports.
- Two mutants survive, both without an effect on any output. side_region may
  be taken from the stage R word as well as from the lane word, because both
  hold the same window. The held window context term of the gating need is
  covered by the readout flag of stage R in every cycle, so the term is
  redundant. The probe was run on the combinational enable, before the enable
  flop, and has not been repeated since.
- Four-state runs start from a reset. X propagation from the banks is seen
  only where the testbench compares outputs and records.
- The timing figures come from synthesis alone, not from a placed design.
