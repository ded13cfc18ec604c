RS decoder
~~~~~~~~~~

rs_decoder takes the collected payload on col_* and the erasure flags on
mk_*, frames the payload stream into RS codewords, keeps each codeword in
the RS buffer and decodes it with errors and erasures. Every codeword leaves
on dec_* at the fixed latency L, corrected, or uncorrected with
dec_uncorrectable on every beat.

Ports
^^^^^

=================  =====  =====  ==============================================
port               dir    width  function
=================  =====  =====  ==============================================
clk                in     1      ungated core_clk, col side and stamp register
gated_clk          in     1      the unit's root-gated clock
rst                in     1      internal core reset
stamp              in     9      crossbar timebase
col_valid          in     1      collected group present
col_first          in     1      group 0 of an inner codeword
col_data           in     48     decisions, ``col_data[16i + r]`` = bit 16(3g + i) + r
col_anchor         in     9      valid with col_first
mk_valid           in     1      erasure beat present (11 a codeword)
mk_first           in     1      beat 0
mk_erase           in     48     flags, same bit order as col_data
dec_valid          out    1      beat present
dec_start          out    1      beat 0 of an RS codeword
dec_uncorrectable  out    1      the codeword failed or was framed out of lock
dec_data           out    80     ``dec_data[10k + b]`` = bit b of symbol 8m + k
ev_rs_decoded      out    1      with beat 0 of every codeword
ev_rs_failed       out    1      with beat 0 of a failed codeword
ev_ers_overflow    out    1      with beat 0, more than 30 erased symbols
ev_corrected       out    5      with beat 0, symbols changed, when sent corrected
ev_erased          out    10     with beat 0, erased symbols
ev_slip            out    1      one frame slip
rs_locked          out    1      framer state
clock_enable       out    1      root gate enable, from a flop on clk
=================  =====  =====  ==============================================

Payload stream
^^^^^^^^^^^^^^

We count the stream in 16-bit chunks. An inner codeword gives 33 chunks
(three in each of beats 0 to 10, beat 11 is dropped) and an RS codeword is
340 chunks, so every phase the framer can choose is a chunk boundary. Chunk
c of an RS codeword holds codeword bits 16c to 16c + 15.

The framer gives each inner codeword a descriptor, the chunk at which an RS
codeword starts in it (or none). A chunk walker (rs_chunk_walker) turns the
descriptor into the index of every chunk in its RS codeword, or drops the
chunk. There are two walkers, one on col_* and one on mk_*. The mk side takes
the descriptors from a four-entry queue in col order, so the two sides cut
the stream identically whatever MARKER_DELAY is.

Frame lock
^^^^^^^^^^

rs_framer works one inner codeword ahead. At col_first of codeword n it
computes the descriptor of codeword n + 1 in four cycles: the distance from
its first chunk to the phase, then, when an RS codeword ends inside n + 1,
the result of the codeword two before it is taken from the result queue and
the lock rules of the specification are applied. A slip moves the phase to
the next candidate, the chunks up to the new start are dropped and the next
two results are ignored as stale. The first two boundaries after reset have
no result.

Applying a result at the descriptor of n + 1 rather than at the chunk itself
does not change the framing, because the decode result must exist at the
boundary either way. rs_locked and ev_slip therefore change up to 24 cycles
before the boundary passes in the stream. The lock state after a boundary is
stored with the codeword that starts there and decides its
dec_uncorrectable.

RS buffer
^^^^^^^^^

The two 128 x 64 register files (u_buffer_even, u_buffer_odd) form one store
of 256 words, even words in u_buffer_even. RS codeword n uses region n mod 3
of 85 words starting at word 85 (n mod 3). Four chunks fill a word, and the
word is written two cycles after the col_* beat that completes it. Partly
filled words wait in the assembler for the next inner codeword. Beat m of
the output reads words floor(5m/4) and the next one, which are always in
different macros, and takes 80 bits at offset 16 (m mod 4).

A read of the address written in the same cycle is undefined in the macro,
so an assertion checks both macros for it. The margin is derived below.

Syndromes and erasures
^^^^^^^^^^^^^^^^^^^^^^

Five chunks are eight symbols, so both streams are gathered into 68 groups a
codeword. rs_syndrome updates the 30 syndromes with one group in a cycle
(Horner over eight symbols). rs_erasure_list ORs the flags of each symbol and
stores each group with an erased symbol as its locator alpha^(543 - 8g) and
an 8-bit mask. Codewords alternate between two lists of 30 entries. Beyond
30 erased symbols the codeword is decoded without erasures and counted as an
overflow, and ev_erased gives the full count.

Key equation
^^^^^^^^^^^^

rs_key_equation runs Berlekamp-Massey from the erasure locator on 31
multipliers. Beside Lambda and B it keeps P = Lambda S mod x^30 and
Q = B S mod x^30, so the discrepancy of step r is coefficient r of P, no
inner product is formed, and P is the evaluator Omega at the end. B and Q are
kept unnormalized with the weight w of the step that set them, so every step
is P += theta x Q in its first cycle and Lambda += theta x B in its second,
with theta = delta / w. The inverse of a discrepancy is needed two cycles
after the discrepancy, which gives the inverse a two-stage pipeline. Length
changes never fall in consecutive steps, so one inverse is enough.

The operand selects of the 31 multipliers are one-hot flops loaded from the
next state, and the step r is also kept one-hot for the coefficient selects
of the next discrepancy. No state decode lies between a flop and a
multiplier input.

=========================  ====================
phase                      cycles
=========================  ====================
wait and fetch             3 with erasures, 1 without
erasure insertions         2 f
initial discrepancy        2
steps r = f to 29          2 (30 - f)
scaling for the search     2
=========================  ====================

The scaling multiplies coefficient j by alpha^(-543 j), so that the search
starts at symbol 0.

Chien search and Forney
^^^^^^^^^^^^^^^^^^^^^^^

rs_chien evaluates the even and odd parts of Lambda and Omega at six
positions a cycle, 91 cycles for the 544 positions, in position order. A
root gives the error value Omega(y) / Lambda_odd(y) with y = alpha^(n - 543).
The codeword fails when 2L - f > 30 or when the root count differs from L.
ev_corrected counts the roots with a nonzero Omega(y). Only the last search
cycle holds positions above 543, so its lanes 4 and 5 are masked by the last
cycle flag rather than by a compare of the position.

rs_correction_list holds two lists of 30 entries, used by alternate
codewords, so the search of codeword k + 1 never writes a list that
codeword k still reads. An entry sits in row e / 6 and column e mod 6, so
the roots of one cycle go to distinct columns without a select per entry. A
single divider walks the list behind the search, one entry a cycle. The
readout compares the beat with every entry of its list in one stage and
gathers the values into the 80-bit mask in the next.

Output
^^^^^^

Beat 0 of a codeword is loaded into the output register at the end of the
cycle in which stamp = anchor + L - 2, where anchor is col_anchor of the
inner codeword that holds the last chunk. The stamp is registered on clk,
one cycle behind the crossbar, and the read sequence starts when the
registered stamp equals anchor + L - 7. The pipeline is the issue register,
the read request register, the macro, the read data register and the output
register. All dec_* registers are 0 between codewords.

Latency
^^^^^^^

The worst case is an RS codeword whose last chunk is in beat 10 of its
anchor codeword, with MARKER_DELAY = 30 and at least one erasure. Cycles are
counted from the anchor edge.

========================================================  =====
step                                                      cycle
========================================================  =====
col_first visible, 42 + 36 CORES at CORES = 6             258
col beat 10                                               268
mk beat 10 (MARKER_DELAY at most 30)                      298
walker and group registers, erasure list complete         301
key equation started                                      302
Chien search loaded (66 cycles)                           368
last search cycle                                         459
result in the output queue                                462
beat 0 loaded, cycle stamp = anchor + L - 2               L - 2
========================================================  =====

So L - 2 must be at least 462 and L at least 464 at CORES = 6. Every step
above the core scales with 36 CORES, so the bound is LATENCY_BASE >= 248 at
every CORES. We set **LATENCY_BASE = 250** (L = 466 at CORES = 6), two
cycles above the bound. The unit check runs the worst case at L = 466 and
fails at L = 463 on the assertion that the result is present at beat 0.

Margins
^^^^^^^

- RS buffer reuse. Codeword k + 3 starts 681 chunks after the last chunk of
  codeword k. At full rate, with the upstream delay at its least (239 cycles,
  the deinterleaver's window wait at 0 and CORE_OUT_DELAY at 0), its first
  word is written at cycle 489, while word 0 of codeword k is last read at
  L - 4. Over all 33 positions of the last chunk and all 85 words, every
  read precedes the write by at least 29 cycles at L = 464, and the bound is
  L <= 492. The limit of 470 is therefore held with room.
- Frame lock. The result of codeword k is ready 193 cycles after its last
  chunk on col_* at most, and the framer takes it at least 227 cycles after
  that chunk (the boundary of k + 3 lies 681 chunks later), so 34 cycles
  remain. An assertion fails on a boundary without a result.
- Correction lists. The search of k + 2 starts at least 550 cycles after the
  anchor of k, and the readout of k ends at L + 66. An assertion fails when
  a search clears the list that the readout uses, or when a beat reads an
  entry that is not yet divided.

Clock gating
^^^^^^^^^^^^

col_valid comes from the crossbar's output register with no warning a cycle
ahead, so every register that samples col_* is on the ungated clk: the
framer (with its result queue), the descriptor queue, the col walker,
col_chunks (loaded with col_valid) and the anchor and lock of the inner
codeword. rs_locked and ev_slip therefore come from clk as well. Everything
else, from the mk walker to the readout, is on gated_clk and must change in
a cycle in which any of these is high: mk_valid, col_keep, mk_keep, a buffer
write, or the busy flag of the syndromes, the erasure list, the key
equation, the search, the correction list or the readout. col_start and
col_end are set only with col_keep.

clock_enable is the inverted output of gate_closed_q, a flop on clk that
holds the inverted enable. It is loaded with rst, the need of this cycle,
col_valid and a nonzero descriptor count. The busy flags of the stages are
inside their modules, so the need of the next cycle is taken from this one:

- Each busy flag rises only on a pulse from a stage that is busy in the same
  cycle (col_keep for the writer and the syndromes, mk_keep for the erasure
  list, the done flags for the key equation, load_lambda and lane_valid for
  the search and the lists, col_end and done for the readout).
- col_keep follows col_valid, and mk_keep follows mk_valid.
- mk_valid stays high for the 11 beats. An mk_first comes only while a
  descriptor waits in the queue, or in the cycle after col_first when
  MARKER_DELAY is 1.

The gate therefore stays open one cycle after the need ends. An assertion
fails when the need is high while the gate is closed. The busy chain rests
on the reasoning above and on that assertion in every run, not on a proof.

Assertions
^^^^^^^^^^

==================================================  =========================
assertion                                           module
==================================================  =========================
no read of the word written in the same cycle       rs_decoder
root gate open whenever a gated flop must change    rs_decoder
result present at a frame boundary                  rs_framer
result present at beat 0                            rs_readout
entry divided before its beat, list not cleared     rs_correction_list
no overflow or underflow of a queue                 rs_queue
no second codeword before the key equation took     rs_key_equation
the first
==================================================  =========================

Settled here
^^^^^^^^^^^^

The specification leaves these points open, and the unit settles them so:

- The new RS codeword after a slip starts at the next stream position
  congruent to the new phase after the boundary where the result was taken.
- "Out of lock at its start" is the framer state after the result taken at
  that start.
- ev_rs_failed counts decode failures only. A codeword framed out of lock
  that decodes is counted in CNT_RS and not in CNT_FAILED.
- ev_erased counts every erased symbol, also above 30.
- The RS buffer write is due two cycles after the col_* beat that completes
  a word. Chunks of a partly filled word wait for the next inner codeword.

Verification
^^^^^^^^^^^^

The unit check is ``tests/units/rs_vectors.py`` with
``tests/units/tb_rs_decoder.sv``. The generator builds a stream of RS
codewords with the reference model's encoder, lays on symbol errors and
erasure flags, and takes the expected beats and events from the model's
framer and decoder. The testbench compares dec_* and the events every cycle
and counts slips and the final lock state.

``tests/units/run_rs_decoder.sh`` generates the vectors, runs every case
and exits nonzero when a case does not end as expected. The following runs
pass in the simulator (four-state):

- full rate at the longest upstream delay with in-capacity errors and
  erasures, 15 errors, 16 to 20 errors, 2e + f = 31, 30 erasures,
  overflowing erasures and a 15-symbol burst
- the least upstream delay
- random gaps
- MARKER_DELAY of 1
- two wrong start phases (one inner codeword back, and a sweep step that
  slips four times)
- long idle with the gate closed
- errors in the first five and the last five positions (``ends``), which
  reach the masked lanes of the last search cycle
- core resets in traffic and in idle

A corrupted expectation, missing vectors and L = 463 fail as they must. A
mutant that drops lane 3 of the last search cycle passed every other case
and fails ``ends``.

Not run: CORES other than 6 (only the anchor offset changes), a reset in
every cycle of a transfer, and a stream long enough to wrap the sweep. A
mutant that counts lane 4 of the last search cycle (position 544) was not
tried, and no case aims at it.

Size and timing
^^^^^^^^^^^^^^^

Synthesis of the whole design counted 58,938 cells for the unit in run 002
and 46,556 in run 004, against 22,000 in the plan. The unit remains far
above the plan. The correction lists, the key equation and the search hold
most of it, and no redesign was attempted.

Placement in run 004 misses setup in the unit by 20.6 ps at most, on 11
endpoints, inside the goal of -37 ps. The open paths are the count of
changed symbols in the search (even_q to changes and corrected, -20.6 ps),
the root budget into failed (-8.5 ps), the search's lane sums (-7.5 ps) and
the key equation's next erasure mask (-3.4 ps). The count of changed symbols
could be moved one cycle later with done, which would take one of the two
spare cycles of the latency bound.
