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

These are the ports of release 1.1. The structure below does not change them.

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
boundary either way. rs_locked and ev_slip therefore change at col_first of
the inner codeword ahead of the one that holds the boundary, which is up to
24 cycles before the boundary passes in the stream at full rate, and earlier
by any gap that precedes the codeword holding it. The lock state after a boundary is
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

Syndromes
^^^^^^^^^

Five chunks are eight symbols, so the col stream is gathered into 68 groups
of eight symbols a codeword, as before. The groups enter a symbol queue of 16
symbols, and rs_syndrome updates the 30 syndromes with five symbols a cycle
(Horner over five symbols):

``S_i := S_i alpha^(5i) + sum over k of R_k alpha^(i(4 - k))``

Since 544 = 4 + 108 x 5, the first step of every codeword takes four symbols
with a zero in slot 0 and S cleared, and the other 108 steps take five. A
step never mixes two codewords, because a step counter (0 to 108), not the
groups, marks the codeword boundary. The queue is a ring of 16 symbols. A
group is always eight symbols, so it is written into one half of the ring,
the two halves in turn, and needs no placement select. A step reads the
five oldest symbols at the read pointer into a step register, which sits
between the queue and the Horner network, so the read select is not in the
same cycle as the multipliers.

Each syndrome has four weights (slots 0 to 3) and one carry, 150 constant
multipliers in all. Slot 4 has the weight 1, and the five of S_0 are the
identity, so 145 of them are built.

Four symbols a cycle cannot keep up. The stream brings 33 chunks (52.8
symbols) in every 12 cycles, and four a cycle take 48. Five a cycle take 60,
and within a burst the stream brings 4.8 a cycle, so the queue drains in
every burst. A group is pushed whole, at most one group a cycle. Over the 33
positions of the first chunk of a codeword in its inner codeword, at full
rate, the queue holds at most 15 symbols after a push, so 16 entries are
enough, and the half that a push writes is always free. An assertion fails
when more than eight symbols remain beside a push.

The syndromes of a codeword are done at most five cycles after its last
group, which is before its erasures whenever MARKER_DELAY is 5 or more. At
smaller MARKER_DELAY the key equation starts earlier than in the worst case
below, so the queue does not add to L.

There is one set of 30 syndrome registers. The first step of the next
codeword can clear them in the cycle after syndromes_done, which at
MARKER_DELAY = 30 is about when the key equation of the finished codeword
would start. The key equation therefore takes the syndromes in the cycle of
syndromes_done itself (see Key equation).

Erasures
^^^^^^^^

rs_erasure_list ORs the flags of each symbol and stores each group with an
erased symbol as its locator alpha^(543 - 8g) and an 8-bit mask. The groups
arrive in position order, so every list is in position order. Codewords
alternate between two lists of 30 entries. Beyond 30 erased symbols the
codeword is decoded without erasures and counted as an overflow, and
ev_erased gives the full count.

The list hands the key equation one erasure locator X = alpha^(543 - n) at a
time, in position order, from a head register. Each list has its own read
state: the head register, a group register with the locator of the entry
that the head came from and the bits of its mask not yet handed over, the
entry pointer and the count of written entries. When the key equation takes
X, the next X is formed from the lowest remaining bit (the group locator
times alpha^(-b)). A group left empty is refilled from the next entry in the
following cycle. The key equation takes at most one X in two cycles, so a
refill is always in time.

The write of entry 0 loads the group register from the write data, and the
head is formed from it in a following cycle. The two lists share eight
constant multipliers for these steps. A take by the key equation has them
first, and the head of a newly written list waits at most one cycle, since
takes come at most every other cycle. Entry 0 is written in the cycle
before done at the latest (when it comes from the last group), so the head
is ready at the latest two cycles after done, the cycle of the first
insertion.

Key equation
^^^^^^^^^^^^

rs_key_equation runs Berlekamp-Massey from the erasure locator on 31
multipliers. Beside Lambda and B it keeps P = Lambda S mod x^30 and
Q = B S mod x^30, so the discrepancy of step r is coefficient r of P, no
inner product is formed, and P is the evaluator Omega at the end. B and Q are
kept unnormalized with the weight w of the step that set them, so every step
is P += theta x Q in its first cycle and Lambda += theta x B in its second,
with theta = delta / w. The inverse of a discrepancy is needed two cycles
after the discrepancy, which gives the inverse a two-stage table pipeline.
Length changes never fall in consecutive steps, so one inverse is enough.

The operand selects of the 31 multipliers are one-hot flops loaded from the
next state, and the step r is also kept one-hot for the coefficient selects
of the next discrepancy. No state decode lies between a flop and a
multiplier input. The erasure insertions take X from the head register of
the erasure list, so the key equation holds no locator logic of its own.
Both lists' heads reach the multipliers, each behind its own one-hot select,
because a select by the list bit ahead of the multipliers missed setup by
49.8 ps at placement in the CORES = 6 trial.

The key equation loads P = S and Lambda = 1 in the cycle of syndromes_done,
the only cycle in which the syndrome registers are sure to hold the
finished codeword. It is idle then (see Margins), and the insertions start
once the erasure list is done as well. B and Q are loaded from Lambda and P
after the insertions, at the initial discrepancy. The release 1.1 RTL
already took the syndromes this way, and the structure keeps it.

=========================  ====================
phase                      cycles
=========================  ====================
wait                       1
erasure insertions         2 f
initial discrepancy        2
steps r = f to 29          2 (30 - f)
scaling for the search     2
=========================  ====================

The phases take 65 cycles for every f. The scaling multiplies coefficient j
by alpha^(-543 j), so that the search starts at symbol 0.

A step needs 61 products (30 for P and 31 for Lambda), so 31 multipliers give
two cycles a step and 30 steps take 60 cycles. With 21 multipliers a step
takes three cycles, 30 more in all, and with 16 it takes four, so the key
equation alone would take about 125 cycles, more than the 123 cycles between
codewords. Both exceed the latency bound (see Latency), so the multiplier
count stays at 31.

Chien search and Forney
^^^^^^^^^^^^^^^^^^^^^^^

rs_chien evaluates the even and odd parts of Lambda and Omega at six
positions a cycle, 91 cycles for the 544 positions, in position order. A
root gives the error value Omega(y) / Lambda_odd(y) with y = alpha^(n - 543).
The codeword fails when 2L - f > 30 or when the root count differs from L.
Only the last search cycle holds positions above 543, so its lanes 4 and 5
are masked by the last cycle flag rather than by a compare of the position.

ev_corrected counts the roots with a nonzero Omega(y). The count is formed in
the stage after the roots, from the registered roots and Omega values, so the
result enters the output queue four cycles after the last search cycle
rather than three.

Five positions a cycle would take 109 cycles and save one lane (about 1,300
cells, estimated from a lane synthesized alone), but they put LATENCY_BASE
at 265, above the limit of 264. The search runs in ascending position order
because the readout does. A descending search would start at y = 1 and need no scaling,
but the roots of the first beats would then come out last, with no time left
for their division.

Correction lists
^^^^^^^^^^^^^^^^

rs_correction_list holds two lists of 30 entries, used by alternate
codewords. Both are needed, because the readout of codeword k and the search
of codeword k + 1 overlap by at least 40 cycles at full rate. In that time k
can still hold 30 entries in its last positions while k + 1 has written 30
in its first 240, so a single ring would also need 60 entries.

An entry holds the position (beat and lane, 10 bits) and a value field,
which holds Lambda_odd(y) until the division writes the error value. The
numerators Omega(y) are shared by the two lists (see Margins). Entry e of a
list sits in bank e mod 8 and row e / 8. The roots of one search cycle take
the next free entries in lane order, at most six consecutive indices, so
they go to distinct banks.

The scatter and the divider can still write one bank in the same cycle. With
erasures at positions 0 to 5 and 48 to 53, search cycle 8 writes entry 8 in
the cycle in which the quotient of entry 0 is written, and both are in bank
0. A bank therefore has no write port of its own. Every entry has its own
write enable, and its value field takes either the denominator from the
scatter or the quotient from the divider. The two never address the same
entry, because an entry is divided only after it is written.

A single divider walks the lists behind the search, one entry a cycle, in
index order. Its inverse is computed as y^1022 by four multiplier stages
(y^3, y^15, y^255, y^511) and a final squaring, five cycles in all, with one
general multiplier and one fixed power map in a stage. A sixth cycle forms
the quotient and a seventh writes it. The divider is off the latency path,
so its depth only costs margin.

The divider keeps an issue count for each list and finishes the list of the
previous search before it takes the current one. With 30 roots in the last
positions, the divisions of codeword k run until cycle 492 of the worst case
below, and the search of k + 1 can start at cycle 484. The release 1.1
divider restarted at every search start. On such a pair of codewords (the
``divider`` case) it fails the assertions that a search clears no list in
division and that an entry is divided before its beat.

The readout compares the beat with the beat field of every entry of its list
in the first stage. Because a list is in position order, the entries of one
beat have consecutive indices, so every bank has at most one hit. In the
second stage each bank gives the value of its hit (a one-hot select over its
rows) and each of the eight lanes takes the value of the bank whose entry has
that lane. A pointer walk over the list would need only eight compares a beat
(about 300 cells less than 60 compares), but it needs eight windowed reads of
20 bits (about 900 cells) and closes a loop through the read, the compares, a
count of the hits and the pointer adder in one cycle. We therefore keep the
compares and use the position order only to bound the hits per bank.

Output
^^^^^^

Beat 0 of a codeword is loaded into the output register at the end of the
cycle in which stamp = anchor + L - 2, where anchor is col_anchor of the
inner codeword that holds the last chunk. The stamp is registered on clk,
one cycle behind the crossbar, and the read sequence starts when the
registered stamp equals anchor + L - 7. The pipeline is the issue register,
the read request register, the macro, the read data register and the output
register. All dec_* registers are 0 between codewords.

Stage summary
^^^^^^^^^^^^^

The key equation and the search take less than the 118 cycles between two
starts of the key equation (see Margins), and the syndromes and the erasure
lists keep up with the stream. No stage therefore works on two codewords at
once, except the symbol queue at a codeword boundary, the lists, which
alternate, and the divider, which can finish one list while the search
fills the other.

================  ==========================================  ====================
stage             holds                                       cycles a codeword
================  ==========================================  ====================
syndromes         30 syndromes (300 flops), 16-symbol queue,  109 steps, done at
                  step register, 150 constant multipliers     most 5 after the
                  (145 built)                                 last group
erasure lists     two lists of 30 entries of 18 bits, read    one entry a group
                  state and head register per list, eight     with an erasure,
                  shared constant multipliers                 one X in 2 cycles
key equation      Lambda (31 coefficients), B, P, Q (30       65
                  each), 31 general multipliers, one
                  lookahead and one theta multiplier, the
                  two-stage table inverse
Chien search      Lambda and Omega terms (610 flops), 61      91, result 4 later
                  step and 366 lane constant multipliers,
                  lane and root registers
correction lists  two lists of 30 entries of 20 bits in       one division a
                  eight banks, a write enable per entry, 30   cycle, 7 from issue
                  shared numerators, an issue count per       to value
                  list, one five-stage inverse and one
                  multiplier
readout           issue, request, read data and output        68 beats
                  registers, the target and result queues
================  ==========================================  ====================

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
Chien search loaded (64 cycles)                           366
last search cycle (91 cycles)                             457
result in the output queue                                461
beat 0 loaded, cycle stamp = anchor + L - 2               L - 2
========================================================  =====

So L - 2 must be at least 461 and L at least 463 at CORES = 6. Every step
above the core scales with 36 CORES, so the bound is LATENCY_BASE >= 247 at
every CORES. We keep **LATENCY_BASE = 250** (L = 358 at CORES = 3 and 466 at
CORES = 6), three cycles above the bound, so the reference model does not
change. The unit check runs the worst case at L = 463, where it passes, and
at L = 462 and 461, where it fails on the assertion that the result is
present at beat 0.

The steps that the new structure changes are the wait of the key equation
(one cycle in place of three, because the erasure list has X ready) and the
count of changed symbols (one stage later). The limit of 480 at CORES = 6
allows LATENCY_BASE up to 264, so 14 cycles stay unused. They cannot buy a
narrower stage, as the table shows.

========================================  ==========  ================
change                                    cycles      LATENCY_BASE
                                                      at least
========================================  ==========  ================
as chosen                                 0           247
search of five positions a cycle          + 18        265
key equation on 21 multipliers            + 30        277
key equation on 16 multipliers            + 60        307
========================================  ==========  ================

Margins
^^^^^^^

- RS buffer reuse. Codeword k + 3 starts 681 chunks after the last chunk of
  codeword k. At full rate, with the upstream delay at its least (239 cycles,
  the deinterleaver's window wait at 0 and CORE_OUT_DELAY at 0), its first
  word is written at cycle 489, while word 0 of codeword k is last read at
  L - 4. Over all 33 positions of the last chunk and all 85 words, every
  read precedes the write by at least 29 cycles at L = 464, and the bound is
  L <= 492 at CORES = 6 (LATENCY_BASE <= 276). L = 466 keeps 27 cycles.
- Frame lock. The result of codeword k is ready 192 cycles after its last
  chunk on col_* at most, and the framer takes it at least 227 cycles after
  that chunk (the boundary of k + 3 lies 681 chunks later), so 35 cycles
  remain. An assertion fails on a boundary without a result.
- Codeword spacing. At full rate the last chunks of two consecutive RS
  codewords are at least 123 cycles apart (340 chunks are ten inner
  codewords and ten chunks, at three chunks in beats 0 to 10). The syndrome
  queue moves the end of the syndromes by at most five cycles, so two starts
  of the key equation are at least 118 cycles apart. The key equation takes
  65 cycles and the search 91, so neither holds two codewords.
- Syndrome hand-off. The key equation of codeword k ends at cycle 366 of the
  table above. The last chunk of k + 1 comes at least 123 cycles after that
  of k (cycle 391), its last group is registered two cycles later, and its
  last two steps and the done flag take four more, so syndromes_done of
  k + 1 comes at cycle 397 at the earliest. The key equation has then been
  idle for at least 31 cycles (the least seen in the unit check is also 31).
  An assertion in rs_key_equation fails when syndromes_done comes while the
  key equation is not idle or still holds the syndromes of a codeword that
  it has not started.
- Erasure lists. The key equation reads the list of codeword k for at most
  61 cycles after it starts. Codeword k + 2 writes that list again from its
  first group, which completes at least 123 cycles after the last group of
  k, so at least 58 cycles remain.
- Division. The worst case is 30 roots in positions 514 to 543, in the last
  six search cycles. An entry is in the list three cycles after its search
  cycle, at cycles 455 to 460 in the table above. The divider issues entry i
  at 455 + i at the latest, one cycle later when the search of k + 1 starts
  in between (485 for entry 29), and its value can be read eight cycles
  after the issue, at cycle 493 at the latest. The readout gathers the value
  of position p at L - 3 + floor(p / 8), 527 for position 514 and 530 for
  position 543 at L = 466, so at least 37 cycles remain (34 at L = 463). An
  assertion fails when a beat reads an entry that is not yet divided.
- Shared numerators. The divider reads the numerator of entry e of codeword
  k at 456 + e at the latest. The search of k + 1 starts at least 118 cycles
  after that of k, so it writes entry e no earlier than 488 + floor(e / 6),
  which leaves at least 7 cycles for every entry. An assertion fails when a
  numerator is written before the divider has issued the one it replaces.
- Correction lists. The search of k + 2 starts at least 550 cycles after the
  anchor of k, and the readout of k ends at L + 66. An assertion fails when
  a search clears the list that the readout uses, or a list whose divisions
  are not all written.

Clock gating
^^^^^^^^^^^^

col_valid comes from the crossbar's output register with no warning a cycle
ahead, so every register that samples col_* is on the ungated clk: the
framer (with its result queue), the descriptor queue, the col walker,
col_chunks (loaded with col_valid) and the anchor and lock of the inner
codeword. rs_locked and ev_slip therefore come from clk as well. Everything
else, from the mk walker to the readout, is on gated_clk and must change in
a cycle in which any of these is high: mk_valid, col_keep, mk_keep, a buffer
write, or the busy flag of the syndromes (a step that can issue or a step
in flight), the erasure list, the key equation, the search, the correction
list or the readout. col_start and col_end are set only with col_keep.
Symbols that wait in the queue for the rest of their step do not hold the
gate open, since the queue changes only on a push or a step. The read state
of the erasure lists changes on a write, on a take by the key equation,
which is busy then, and in the cycle after either (the head formed after
the write of entry 0, which the list counts as busy, or a refill), while
the gate is still open.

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
while read or in division
at most one hit per bank                            rs_correction_list
numerator not replaced before its division          rs_correction_list
no overflow of the symbol queue                     rs_syndrome
no take from an empty erasure list                  rs_erasure_list
no overflow or underflow of a queue                 rs_queue
syndromes done only while the key equation is       rs_key_equation
idle and holds no codeword that it has not
started, erasures likewise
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
and exits nonzero when a case does not end as expected. The cases are:

=================  ==========================================================
case               stream
=================  ==========================================================
full               full rate at the longest upstream delay with in-capacity
                   errors and erasures, 15 errors, 16 to 20 errors,
                   2e + f = 31, 30 erasures, overflowing erasures and a
                   15-symbol burst
early              the least upstream delay
gaps               random gaps
short_marker       MARKER_DELAY of 1
marker_2 to 5      MARKER_DELAY of 2 to 5, where the syndromes end after the
                   erasures, with erasures only in the last group
phase99,           two wrong start phases (a sweep step that slips four
phase_back         times, and one inner codeword back)
idle               long idle with the gate closed
ends               errors in the first five and the last five positions, and
                   the two codewords whose locator has its root past 543
                   (below)
lists              erasures at positions 0 to 5 and 36 to 53, and at 0 to 5
                   and 48 to 53 (scatter and quotient in bank 0 in one
                   cycle), 30 erasures at positions 514 to 543 followed by 30
                   at 0 to 29, eight errors in one beat (a hit in every bank)
                   and erasures only in the last group
divider            30 erasures at positions 514 to 543 with the next search
                   starting while they are divided
positions          36 codewords at full rate, so the first chunk of a
                   codeword takes each of the 33 positions of an inner
                   codeword (the symbol queue at its fullest)
reset_traffic,     core resets in traffic and in idle
reset_idle
latency_463        the worst case of full at L = 463, must pass
latency_462, 461   the same at L = 462 and 461, must fail on the assertion
                   that the result is present at beat 0
=================  ==========================================================

A corrupted expectation and missing vectors must fail as well.

The two codewords of ``ends`` whose root lies past the last position get
values on positions 514 to 543 whose syndromes equal those of a single error
of value 1 at position 544 (y = alpha) or 545 (y = alpha^2). Berlekamp-Massey
then gives L = 1 with the root in lane 4 or 5 of the last search cycle, and
with the mask the codeword must fail (dec_uncorrectable on every beat, data
uncorrected). The generator solves for these values with the model's GF
arithmetic and checks the ones for position 544 against a typed-in list.

Every case above passes on the RTL of this chapter, and the four runs that
must fail do. Mutants run by hand on a copy of the RTL:

==================================================  =======================
mutant                                              result
==================================================  =======================
lane 4 of the last search cycle not masked          fails ``ends`` only
lane 5 of the last search cycle not masked          fails ``ends`` only
a quotient write dropped when the scatter writes    fails ``lists`` and
the same bank (one write port a bank)               ``marker_5``
the release 1.1 RTL of the unit                     fails ``divider`` and
                                                    ``latency_463``
==================================================  =======================

The locked testbench of the top passes all 11 runs of ``make latency-cores``
at CORES = 3 (L = 358) and at CORES = 6 (L = 466) with this RTL.

Not run: a reset in every cycle of a transfer and a stream long enough to
wrap the sweep.

Size and timing
^^^^^^^^^^^^^^^

Synthesis of the whole design counted 58,938 cells for the unit in run 002,
46,556 in run 004 and 46,554 in run 008, against 22,000 in the plan. The
structure of this chapter brings it to 44,534 cells and 7,187 flops at
CORES = 3 (run 025), and the removal of two pieces of dead logic under the
mutant check takes 225 more (run 026). The table compares the stages of
this RTL before those removals with release 1.1, each submodule kept as a
block of its own (``make synth-units``). A kept submodule moves by up to
about 150 cells between two syntheses of the same RTL, so small differences
mean little.

===============================  ==========  ========  ==========  ========
stage                            release     flops     this RTL    flops
                                 1.1 cells             (cells)
===============================  ==========  ========  ==========  ========
framer and result queue          632         113       652         113
descriptor queue                 84          31        82          31
col and mk walkers               844         146       861         146
buffer writer                    535         121       543         121
syndromes                        6,320       448       5,143       676
erasure lists                    2,618       1,193     3,269       1,271
key equation                     14,542      1,477     14,559      1,444
Chien search and Forney          10,710      971       10,633      973
correction lists                 8,908       1,869     7,788       1,874
readout with its queues          1,489       413       1,472       413
unit top                         269         120       283         120
total                            46,951      6,902     45,285      7,182
===============================  ==========  ========  ==========  ========

The stages compare with the estimate that the structure was chosen on
(44,100 cells in all) as follows:

- Syndromes. The Horner network at five symbols and the ring queue with its
  step register save 1,177 cells, against about 1,000 estimated. The ring
  costs 228 flops more than the eight-symbol network (the queue, the step
  register and the pointers).
- Erasure lists. The read state of two lists with the shared multipliers
  adds 651 cells and 78 flops, more than the 400 estimated. The key
  equation did not get smaller by the locator logic that it lost (about 400
  cells estimated), within the spread of a kept submodule.
- Correction lists. The five-stage inverse (888 cells with its power maps,
  80 flops) replaces the table inverse (1,503 cells, 93 flops). The banks,
  the write enable per entry and the issue count per list bring the stage
  to 1,120 cells below release 1.1, against 1,466 estimated.
- Chien search and readout are unchanged apart from the count of changed
  symbols, which moved one stage.

The unit stays near 44,000 cells, twice the plan. The latency bound holds
the key equation at 31 multipliers and the search at six lanes, and the
readout of k and the search of k + 1 need 60 list entries, so together with
the syndromes these parts come to about 38,000 cells whatever their selects.
Two further structures were modelled and prototyped (run 025): a key
equation without P and Q, whose error values need Omega formed after the
steps and put LATENCY_BASE at 276 or more, and a search of five positions a
cycle, which saves about 1,000 cells net with no cycle of latency to spare.
Neither was built.

Timing. At CORES = 3 in the frozen outline the unit places with +15.7 ps of
setup at SS, on the key equation's products into the search load, and the
flow ends with no setup or hold miss (run 025). Two paths of the first
version of this RTL missed at placement in the CORES = 6 trial, where the
unit spreads along a 406 um column (run 027): the select of the list bit
ahead of the key equation's multipliers, now two one-hot selects, and the
state decode of the erasure list's take, now a flop. The products into the
search load still miss there by 48.3 ps.
