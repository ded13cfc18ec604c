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
S      g + 3     rotate 16 entries by ``s(l_k, j) - s(l_(k-1), j)``, and
                 msg(R(k-3)) resolved for each row
B      g + 4     ``Q_k = P - msg(R(k-3))``, sign bits moved up, bank write data
W      g + 5     bank write
T1     g + 5     ``min(|Q_k|, 15)`` of the three columns, XOR of their signs,
                 and per row the sort of the three columns
T2     g + 6     per row, merge into the running min1, min2, idx and par
N      g + 7     normalization of the running row into the message bank
                 write data
=====  ========  ==============================================================

The record of the pass is at the message bank inputs in cycle 18 and is
written then, which is cycle 6 of the next window.

The width of a bank entry depends on CORES. From four passes on, stage B
needs the sign of msg(R(k-3)), so an entry holds Q and three sign bits
(10 bits). With CORES = 3 no pass has an R(k-3), and an entry is Q alone
(7 bits). The R(k-3) registers, the resolution in stage S and the subtraction
in stage B are then left out, and stage B only holds P.

We keep these choices in the arithmetic, none of which changes a result:

- Q and P are held in 7 bits. Q_k is the LLR and the messages of passes
  k - 1 and k - 2, because stage B removes exactly the message of the same
  layer that stage A of pass k - 2 added. So ``|Q_k| <= 45``, and P holds one
  message more, ``|P| <= 60``. The saturation at 127 of the specification
  (section Arithmetic) is never reached, and the core has none.
- Stage A takes the sign of msg(R(k-1)) from Q[6]. The bank word was written
  by pass k - 1 with the sign of Q_(k-1) as its newest sign bit, so the two
  bits are always equal.
- The sign bits of an entry are kept in pass order rather than layer order.
  Bit 7 is the sign of the pass that wrote the entry, bits 8 and 9 those of
  the two passes before. Pass k finds the sign of pass k - 3, which is the
  sign that goes with R(k-3), in bit 9, and stage B writes bits 7 and 8 up
  one place with the new sign in bit 7. No stage needs the layer to place a
  sign bit.

A control word (group, region, layers, pass flags) travels beside the data
through registers from stage I to stage T2, so each stage has the context of
its own group across window boundaries. The context of the next window is
prepared from the round table in every cycle and taken at group 0 of stage I.
The rotator amount and the readout amount are registered inside each lane,
because each lane has its own table. The group compare of the record idx is
made once per row in ldpc_core for the three lanes, because idx is
``{g, i}``, and only the lane field is decoded per lane. NORM is held in one
register of the minimum tree for all rows.

Posterior banks
^^^^^^^^^^^^^^^

Set p holds the groups with g mod 2 = p, and lane i of the set holds block
column 3g + i. Bank gen_set[p].gen_lane[i].u_post_bank uses 18 of its 64
words:

- address ``6 region + floor(g/2)``
- entry r is bits ``E r`` to ``E r + E - 1``, with E = 10 for CORES >= 4 and
  E = 7 for CORES = 3. Q is in its bits 6:0, and for E = 10 the sign bits of
  the last three passes are in bits 7, 8 and 9, newest first
- the bits above 16 E are written as 0
- entry r is row r of the layer last applied. The first pass rotates the
  natural-order LLRs by s(0, j), with the sign bits at 0.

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
6          write the record of the
           previous window
=========  ==============================  ==================================

Cycle 0 has no access, because par of R(k-1) is taken from the held macro
output one cycle after the other fields. The split is needed because the
magnitudes for stage A are chosen a stage ahead, while stage A of the previous
window's group 11 still uses the old par in cycle 1.

Pass k + 1 is at least two windows after pass k, in window w + 2 or later
when pass k is in window w. R(k) is written at cycle 6 of window w + 1 and read
for pass k + 1 at cycle 11 of window w + 1 or later, so it is in place at
least five cycles ahead. msg(R(k-3)) is forced to zero in stage S unless a
pass with k >= 4 is there, whatever the registers hold. The R(k-3) registers
exist only for CORES >= 4.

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
xb_data into stage S in consecutive cycles, -16 read as -15 and sign-extended
to 7 bits, with the sign bits at 0, and are rotated by s(0, j). Stage B sees R(k-3) = 0, and the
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
- Bank and message bank address, ce and we come straight from registers, and
  so does the posterior bank write data.
- The message bank write data is the running row of the minimum tree through
  the normalization, with NORM from one register. The macro setup on wd_in is
  part of that path.
- xb_data is the only input that feeds logic between regions: the row
  register of the crossbar, the LLR clamp, the bypass mux and the four rotator
  levels of stage S.
- Stages A and B each hold an XOR pair and one 7-bit adder. The message
  magnitudes and signs are chosen in the stage before.
- Stage T1 clips the three magnitudes and sorts them in one cycle, from the
  lane output registers.

Placed timing at the slow corner (flow through detailed placement with
constraints/func.sdc, on this RTL over commit 72dfd7e, not a release run)
gives these worst setup slacks into the core's registers and macros. The
CORES = 3 run uses the frozen outline, and the CORES = 6 run an outline
derived from its netlist (384.48 x 406.08 um, starting utilization 0.614).
They rest on the abstract SRAM models, so the macro paths are estimates.

========================================  ==========  ==========
endpoint                                  CORES = 3   CORES = 6
========================================  ==========  ==========
stage A register (added)                  +41.4 ps    +7.9 ps
T1 sort registers (local_min1, ...)       +28.4 ps    +22.8 ps
stage S register (rotated)                +65.0 ps    +38.5 ps
magnitude of msg(R(k-1)) (add_magnitude)  +67.1 ps    +39.5 ps
rotator amount (shift_amount)             +61.6 ps    +39.7 ps
ldpc_control registers                    +44.0 ps    +47.6 ps
message bank write data (wd_in)           +56.1 ps    +49.3 ps
stage B register (updated)                +333.6 ps   +58.3 ps
magnitude of msg(R(k-3)) (old_magnitude)  none        +78.5 ps
decision register                         +109.8 ps   +87.0 ps
lane read register                        +203.4 ps   +94.0 ps
T2 running row                            +183.6 ps   +136.2 ps
posterior bank pins                       +359.6 ps   +308.9 ps
========================================  ==========  ==========

Size
^^^^

Synthesis of this RTL (tools/synth.tcl, whole design, on commit 72dfd7e, not
a release run) gives these figures per core. The figures at CORES = 6 come
from the same settings with CORES = 6.

=======  ======================  ======================
CORES    cells (registers)       RTL of release 1.1
=======  ======================  ======================
3        10,901 (2,479)          17,412 (4,282)
6        14,503 (3,539)          17,401 (4,282)
=======  ======================  ======================

The CORES = 3 core is within the architecture's estimate of 11,000 cells a
core. The CORES = 6 core is not, because it holds the R(k-3) path and the
sign bits.

With the submodules kept apart at CORES = 3, which costs about 330 cells,
the parts are:

=====================  =====  =========  ==========================================
part                   cells  registers  content
=====================  =====  =========  ==========================================
three lanes            6,314  1,608      read, A, S and B registers (112 each),
                                         magnitudes of msg(R(k-1)) (64), decisions
                                         (16), rotator and readout amounts (8),
                                         per lane, and the two rotators
minimum tree           3,691  420        sort (11) and running row (15) per row,
                                         start and NORM
ldpc_core top          634    248        R(k-1) registers (240), gate enable and
                                         sync countdown
control                592    203        control words, window context, region
                                         state, memory control, cr side fields
=====================  =====  =========  ==========================================

At CORES = 6 each lane adds the sign bits (48 in each of its four stage
registers) and the R(k-3) magnitudes and signs (80), and ldpc_core adds the
R(k-3) registers (240).

Memory use is 18 of 64 words of each posterior bank (112 of 256 bits at
CORES = 3, 160 at CORES >= 4) and 9 of 64 words of the message bank (240 of
256 bits).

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
  that pass (idx as ``{g, i}``), in cycle 18 of the pass's window as the round
  table of the specification places it, and no record write at any other
  cycle
- cr_valid low whenever clock_enable is low
- that no bank set has a read and a write request in one cycle, and that the
  message bank never has a read and a write in one cycle

tests/units/tb_ldpc_lane.sv drives stages A and B of one lane (CORES = 6)
with 19,904 directed cases: Q within +-45, every message magnitude and sign,
all eight sign-bit patterns, and results up to the 7-bit limits. 832 cases
have ``|P|`` of 56 to 60 and 4,120 have ``|Q|`` of 45 or more.

tests/units/run_ldpc_core.sh runs the lane testbench and the core testbench
at CORES = 3, 4, 5 and 6 with 48 rounds of full, gapped and random traffic,
one run whose first xb_sync comes at another phase after reset, and one with
a core reset in the middle of the run. The gapped traffic leaves the core
empty for four rounds and more, so codewords arrive at a stopped counter.
core_vectors.py refuses to write vectors in which the reference's Q passes
45 and prints the highest ``|Q|`` of each set. The CORES = 6 full and gapped
sets reach 45, the CORES = 3 sets 30.

Six runs on broken inputs must fail, and do: a corrupted expected beat, a
corrupted record, a missing vector folder, vectors made for another CORES, a
lane reference that takes the sign of msg(R(k-3)) from the middle sign bit,
and the vector script with its Q limit lowered to 30.

A mutation probe of 25 single changes to the RTL (tie rules, normalization,
clamp of -16, saturation, sign handling, masks, schedule flags, gating terms,
restart defaults) was run against these tests. 23 are caught.

Known weaknesses:

- The bound ``|Q| <= 45`` is checked on the reference's Q of every vector
  set, not inside the core. An overflow of the 7-bit arithmetic would show
  only as a wrong decision or record.
- The mutation probe of 25 changes was run on the RTL of release 1.1 (8-bit
  Q with saturation, sign bits in layer order, a separate T0 stage) and has
  not been repeated on this RTL. Its side_region survivor still applies here,
  and its saturation mutants have no target in this RTL.
- The held window context term of the gating need is covered by the readout
  flag of stage R in every cycle, so the term is redundant.
- Four-state runs start from a reset. X propagation from the banks is seen
  only where the testbench compares outputs and records.
- Stage A has 7.9 ps of placed setup slack at CORES = 6, from the new_par
  register through the sign XOR and the adder. Routing and the clock tree
  have not been run at CORES = 6.
