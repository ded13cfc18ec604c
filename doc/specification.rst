Seedsnipe-FEC specification
===========================

Seedsnipe-FEC is the receive FEC decoder for one 50G stream of a 1.6T
linear-drive port. Channel LLRs from the receive DSP are deinterleaved,
decoded by a quasi-cyclic LDPC inner code on ``CORES`` layered min-sum cores,
checked for unsatisfied parity to mark unreliable symbols, and decoded by an
RS(544,514) errors-and-erasures decoder over GF(2^10). The block is one flat
ASAP7 layout clocked at 1.35 GHz. It is built at ``CORES = 3``, with 27 SRAM
macros, and at the planned ``CORES = 6``, with 48.

The port and register view is in the interface document. This document fixes
the units, the arithmetic, the schedule and the timing contract between the
units, and derives the sizes and margins of the layout.

Data flow
---------

.. code-block:: none

   llr_* (West) -> fec_deinterleaver -> fec_crossbar (deal) -> ldpc_core x CORES
                -> fec_crossbar (collect) -> erasure_marker -> rs_decoder -> dec_* (East)
                                           \-> rs_decoder (RS buffer write)
   s_axi_* (South, cfg_clk) -> fec_registers

=====================  ==================  =========  =====================
unit                   module              instances  memories
=====================  ==================  =========  =====================
input deinterleaver    fec_deinterleaver   1          4 x 64x256
crossbar               fec_crossbar        1
decoder core           ldpc_core           CORES      7 x 64x256 each
erasure marker         erasure_marker      1
RS decoder and buffer  rs_decoder          1          2 x 128x64 1R1W
registers              fec_registers       1
top                    seedsnipe_fec       1
=====================  ==================  =========  =====================

The sizing parameter is the top parameter ``CORES`` (3 to 6). Its default is
the define ``FEC_CORES``, and 3 where no build sets it. Each codeword gets
``CORES`` layer passes, so ``CORES = 6`` gives two iterations over the three
layers and ``CORES = 3`` one. Two builds stand:

=====  ======================  ====================  =========================  ===============
CORES  sign-off level          design file           build                      releases
=====  ======================  ====================  =========================  ===============
3      ``seedsnipe_fec``       ``design.json``       ``make``, in ``build/``    1.0 to 1.2, 2.0
6      ``seedsnipe_fec_c6``    ``design_c6.json``    ``make CORES=6``, in       2.0
                               (FEC_CORES = 6)       ``build/c6``
=====  ======================  ====================  =========================  ===============

The plan put the planned ``CORES = 6`` at about 85,000 cells. It synthesizes
to 140,129 cells (run 027), because a decoder core is about 14,500 cells
above ``CORES = 3``, where the R(k-3) path is built, and the RS decoder is
43,666 cells against the 22,000 aimed at, held there by the latency bound of
480 cycles (run 025). ``CORES = 3`` is 86,340 cells. The requirements put
the machine's fit for one level's whole sign-off on ASAP7 at about 110,000
cells, so release 1.2 stands at ``CORES = 3``. A whole sign-off run of the
routed ``CORES = 6`` trial then took 1 h 37 min at four jobs, with 19.7 GB in
its largest process and at least 13.4 GB of the machine's 47.2 GB free
(run 029), so release 2.0 builds the planned ``CORES = 6`` as well, and
signs off both builds at one commit (run 032).

Inner code
----------

H is a 3 x 36 array of 16 x 16 circulant permutations. Check row r of layer l
covers bit ``16j + ((r + s(l,j)) mod 16)`` of every block column j. Block
columns 0 to 32 carry the 528 data bits and columns 33 to 35 the 48 parity
bits. Bit ``16j + c`` is called row c of block column j.

Shift table s(l,j), j = 0 to 35:

.. code-block:: none

   layer 0: 10  4 12  1  2  3 11  1  6  1  2 13 13  2  7  2 13  1  3  7  1 12  1  7  1  4  9 13  4  3  9  5  3  6 11  3
   layer 1: 11 13  1  3  7  6 12 11  8  0 13 13  1 15 13  9 10 11  3 10  4  8  0 15  5 12  5 11  2 10  9 15  0  1  1 12
   layer 2: 13 14 11 12 15  3  7 13  6  9 13  2  6  1  5  9  1  2  4 13  3 14 15 12 15 15  9  7 13  7  0 13  6 12 13  0

Two block columns j1, j2 close a 4-cycle through layers a and b when
``s(a,j1) - s(a,j2) = s(b,j1) - s(b,j2) (mod 16)``. For each of the three
layer pairs, 36 columns fall into 16 difference classes, so at least
12 x 1 + 4 x 3 = 24 column pairs share a class. The table meets that bound in
every layer pair (72 pairs in all). No two columns share their class in all
three layer pairs, since such a pair would give a codeword of weight 2 that
passes the inner code and the marker unseen. The table was found by a seeded
local search (``model/shift_search.py``), which checks both properties.

Rank and encoder. Every layer's 16 rows sum to the all-ones word, so the two
sums "layer 0 + layer 1" and "layer 0 + layer 2" are zero and H has rank at
most 46. The 48 x 48 parity part H_p (columns 33 to 35) has rank exactly 46
(checked in the model), so every column of H lies in the column space of H_p
and the encoder can solve ``H_p p = H_d d`` for every data word. Two parity
bits are free. The encoder sets the two non-pivot parity bits of H_p to zero.
They are codeword bits 559 and 575 (row 15 of block columns 34 and 35).

Arithmetic
----------

The decoder is layered normalized min-sum. The definitions below fix every
bit of it, and both the RTL and the reference model follow them exactly.

- Channel LLR: 5-bit two's complement, -16 read as -15. Positive means bit 0.
- Q: the stored variable-to-check value, 8 bits, saturated to -127..127.
- A check record of layer l holds, for each of its 16 rows: ``min1`` and
  ``min2`` (4 bits each, already normalized), ``idx`` (block column of the
  minimum, 6 bits) and ``par`` (XOR of the signs), 15 bits a row.
- Beside each variable v the definitions keep one sign bit per layer, ``sgn(l,v)``,
  the sign of Q when layer l last processed v.
- The message of a record to variable v in block column j:
  magnitude ``min2`` if ``j = idx``, else ``min1``; negative when
  ``par XOR sgn(l,v)`` is 1. A layer that has not been processed for this
  codeword sends 0.
- Sign of a value: 1 when it is negative (0 counts as positive).

Pass k = 1 to CORES of a codeword uses layer ``l_k = (k - 1) mod 3``:

1. ``P_v = Q_{k-1,v} + msg(R_{k-1}, v)``, with ``P_v = LLR_v`` in pass 1.
   R_{k-1} is the record written by pass k-1, for layer l_{k-1}.
2. ``Q_{k,v} = sat127(P_v - msg(R_{k-3}, v))``. R_{k-3} is the record of layer
   l_k written by pass k-3, and 0 when k <= 3.
3. For each row r of layer l_k, over its 36 variables: ``m_v = min(|Q_{k,v}|, 15)``.
   ``min1`` is the least m_v, ``idx`` the lowest block column that holds it,
   ``min2`` the least m_v of the other 35 variables (equal to min1 on a tie),
   and ``par`` the XOR of sign(Q_{k,v}).
4. Normalization with n from the CONTROL register (0 to 7, reset 2):
   ``min1 := floor(min1 (8 - n) / 8)``, ``min2 := floor(min2 (8 - n) / 8)``.
   The record R_k is stored so.
5. ``sgn(l_k, v) := sign(Q_{k,v})``.

After pass CORES the posterior is ``Q_{C,v} + msg(R_C, v)`` and the decision
bit is its sign. With 5-bit LLRs and at most six passes, ``|Q|`` stays below 46 and
``|P|`` below 61, so the saturation never acts at CORES <= 6. The core holds
Q and P in 7 bits without saturation, which the bound allows, and at
CORES = 3 keeps no sign bits, since no pass there reads an R_{k-3}.

Decoder core schedule
---------------------

We keep the architecture's delayed update: the banks hold Q_{k-1}, and pass k
reads it, adds R_{k-1}, rotates the sum to the rows of layer l_k, subtracts
R_{k-3} and writes Q_k back. No pass waits for its own minimum tree. The core
chapter gives the stages and bank map.

Passes are laid on a global window of 12 cycles. Core c takes a new codeword in
the windows w with ``w mod CORES = c``. A round of CORES windows, seen from one
core, runs these passes, where N, M and O are the codewords that arrived zero,
one and two rounds ago:

=====  ==========================
CORES  windows of a round
=====  ==========================
3      N1 O3 M2
4      N1 O4 M3 N2
5      N1 M3 O5 N2 M4
6      N1 O5 M3 N2 O6 M4
=====  ==========================

Passes of one codeword are at least two windows apart, so R_{k-1} is complete
before pass k reads it. In window N1 the arriving codeword takes its LLRs from
the crossbar and the departing codeword (three rounds old) is read out in the
same window, in the same region. Every codeword leaves its core exactly
``36 CORES`` cycles after it entered.

Internal timing contract
------------------------

All of these run on core_clk. "Visible in cycle t" means that a register holds
the value after the rising edge that starts cycle t. Every signal named below
is a register output of the unit that drives it.

Timebase (fec_crossbar, on the ungated clock):

- ``phase`` counts 0 to 11 and ``slot`` counts 0 to CORES-1 at each phase 0.
  ``stamp`` is a free-running 9-bit cycle counter. All three are 0 in the
  first cycle after the internal core reset ends.
- ``dl_window_start`` is visible when phase = 9.

Deinterleaver to crossbar (``dl_*``):

- A codeword whose 12-cycle frame has ended is read out at the first
  dl_window_start after it. ``dl_first`` is then visible exactly 3 cycles
  after dl_window_start, which is crossbar phase 0, and the 12 groups follow in
  consecutive cycles with ``dl_valid``.
- ``dl_data[80i + 5r +: 5]`` is the LLR of row r of block column 3g + i in
  group g. Side fields are valid with dl_first: ``dl_norm[2:0]``,
  ``dl_thresh[1:0]``, ``dl_erase_en`` (register settings sampled at the
  codeword's accepted llr_start) and ``dl_anchor[8:0]``, the stamp visible in
  the cycle after the one in which the accepted llr_start was at the port.

Crossbar to core c (``xb_*``), exactly three register stages after dl_*:

- ``xb_sync`` is visible for one cycle at every crossbar phase 0 of a window
  with slot c, delayed by the same three stages, whether or not a codeword
  arrives. It starts core c's window N1.
- ``xb_valid``, ``xb_first``, ``xb_data[239:0]`` and the side fields carry the
  codeword dealt in that window, if any, with xb_first in the xb_sync cycle.

Core to crossbar (``cr_*``):

- The departing codeword leaves in its N1 window: ``cr_first`` is visible
  exactly ``CORE_OUT_DELAY`` cycles after xb_sync, and groups 0 to 11 follow in
  consecutive cycles with ``cr_valid``. ``cr_data[16i + r]`` is the decision of
  row r of block column 3g + i in group g. Side fields ``cr_thresh``,
  ``cr_erase_en`` and ``cr_anchor`` are those that arrived with the codeword,
  valid with cr_first. CORE_OUT_DELAY is a constant of the core, at most 8.
- A core that holds no departing codeword drives cr_valid low.

Crossbar collect (``col_*``), exactly three register stages after cr_*:

- At most one core drives cr_valid in any cycle, so the collect path merges
  the qualified core outputs. col_* carries cr_* of that core unchanged.

Erasure marker to RS decoder (``mk_*``):

- For each collected codeword the marker gives 11 beats, one for each data
  group g = 0 to 10, with ``mk_first`` on group 0. ``mk_erase[16i + r]`` is 1
  when row r of block column 3g + i has an unsatisfied-check count above the
  threshold and erasures are enabled. ``mk_first`` is visible exactly
  ``MARKER_DELAY`` cycles after col_first, a constant of the marker (at most 30).

Deinterleaver frame rules
-------------------------

The DSP sends an inner codeword as 12 consecutive beats of 48 LLRs, with
llr_start on the first. Beat b carries group ``g = 5b mod 12``, and lane
``3r + i`` of the beat (``llr_data[5(3r + i) +: 5]``) holds row r of block
column 3g + i. Gaps of any length may lie between codewords.

- A beat with llr_valid and llr_start is an accepted start. It opens a frame
  of exactly 12 cycles, of which it is beat 0, and samples the CONTROL settings
  for that codeword.
- A cycle of an open frame without llr_valid is a missing beat, and its group
  reads as zero LLRs.
- An accepted start inside an open frame discards the cut codeword and opens a
  new frame in the same bank.
- A beat with llr_valid outside a frame and without llr_start is dropped.
- Each missing beat, each discarded codeword and each dropped beat is one
  framing error (at most one a cycle).
- An llr_start without llr_valid is ignored outside a frame and is a missing
  beat inside one.

Completed codewords are therefore at least 12 cycles apart, and at most one
is dealt in a window. A discarded codeword leaves 528 bits out of the payload
stream, which the RS frame lock recovers.

RS code and payload stream
--------------------------

The payload bits of the inner codewords (block columns 0 to 32, bit 16j + r in
that order) form one stream, in the order in which the codewords complete.
RS codewords are consecutive 5,440-bit blocks of it, and 33 RS codewords fill
exactly 340 inner codewords.

- Stream bit ``10i + b`` of an RS codeword is bit b (weight alpha^b) of symbol i.
  Symbol 0 comes first and is the coefficient of x^543.
- GF(2^10) is built on ``x^10 + x^3 + 1`` with alpha = x. The generator has the
  roots alpha^0 to alpha^29. The code is systematic: symbols 0 to 513 are the
  message and 514 to 543 the parity (IEEE 802.3 Clause 91, section on the
  Reed-Solomon encoder).
- An RS codeword holds 544 symbols, sent as 68 beats of 8:
  ``dec_data[10k + b]`` is bit b of symbol 8m + k in beat m.

Decoding: the erasures of an RS codeword are its symbols with at least one
marked bit. With f <= 30 erasures the decoder corrects e errors and f erasures
when 2e + f <= 30. With more than 30 it decodes errors only (f = 0) and counts
an erasure overflow. A codeword fails when the Berlekamp-Massey degree breaks
2e + f <= 30, or when the Chien search over the 544 positions finds fewer roots
than the locator's degree. "Symbols corrected" counts the symbols whose value
the correction changes. The locator degree is the Berlekamp-Massey length L
(e = L - f), so a codeword also fails when 2L - f > 30. CNT_ERASED counts every
flagged symbol, above 30 too, and CNT_FAILED counts decoder failures only (a
good codeword sent flagged because the framer was out of lock is not a
failure).

RS frame lock
-------------

The framer holds a boundary phase b (a stream position mod 5,440, always a
multiple of 16) and starts each RS codeword at the next stream position that
is congruent to b. After core reset b = 0, so the first accepted inner
codeword starts an RS codeword, and the framer reports locked.

The result of RS codeword k (good or failed) is applied at the start of RS
codeword k + 3, in stream terms. That keeps the frame lock independent of
gaps and of the decoder's processing time. When the phase changes at the start
of codeword k, the results of every codeword that started before k are stale
and are ignored.

At each result that is not stale:

- Locked, good: the failure run is cleared.
- Locked, failed: the failure run counts up. At 3 the framer drops lock,
  records the last locked phase b_L = b, and starts trial 0 at b_L. The
  codewords that are already framed at b_L are that trial's codewords.
- Searching, good: the good run counts up. At 2 the framer locks again and
  b_L = b.
- Searching, failed: the good run is cleared, the trial number t counts up,
  and the phase moves to candidate(t) at the start of the next codeword
  (one RS frame slip, counted).

Both runs start from zero at every change of lock state.

The candidates are ``candidate(t) = b_L - 528`` when t mod 8 = 1, ``b_L`` when
t mod 8 = 0, and otherwise the next step of a sweep ``b_L + 528u`` with u
running 1, 2, ... 338 and then from 1 again (mod 5,440). The retries of b_L
and of one inner codeword earlier recover a short noise burst and a discarded
inner codeword at once, and the sweep visits every other phase.

A codeword is sent with dec_uncorrectable on every beat, and uncorrected, when
it fails or when the framer is out of lock at its start.

Acquisition bound. A failing trial lasts three RS codewords (its first
codeword, then two stale ones), and each phase change also drops the bits up
to the new phase. The sweep covers 338 phases in at most 451 trials. The
reference model's worst case relocks 184,812 cycles after lock is lost at full
rate (137 us).

Settled details of the frame lock, which the RTL and the model share:

- The result of codeword k is applied when the stream reaches the end of
  codeword k + 2. After a phase change, codeword k + 3 starts at the next
  stream position congruent to the new phase, counted from that boundary.
- The sweep restarts at u = 1 each time lock is lost.
- Stream position 0 is the first completed inner codeword after core reset. A
  discarded first codeword adds nothing.
- "Out of lock at its start" means the framer state after the result applied
  at that start.

Registers and settings
----------------------

The settings of the CONTROL register are sampled by the core domain at each
accepted llr_start and travel with the codeword, so every codeword is decoded
with one setting. Core events reach the counters in the cfg_clk domain as
per-cfg-cycle sums over a synchronous half-rate path. The register map and
the outcome of colliding requests are in the interface document.

Latency
-------

L is the number of core_clk edges from the edge at which the design samples a
codeword's accepted llr_start to the edge at which the design's user samples
dec_start of the RS codeword whose last bit that inner codeword holds. L is a
constant of the design:

``L = LATENCY_BASE + 36 CORES``

The RS decoder meets it by the anchor stamp that travels with each inner
codeword. It loads beat 0 of an RS codeword into the output register at the
edge that ends the cycle in which ``stamp = anchor + L - 2 (mod 512)``.
LATENCY_BASE is derived in the RS decoder chapter from the worst-case path,
and L is readable in the PARAMS register.

Units
-----

.. include:: units/deinterleaver.rst
.. include:: units/crossbar.rst
.. include:: units/ldpc_core.rst
.. include:: units/erasure_marker.rst
.. include:: units/rs_decoder.rst
.. include:: units/registers.rst
.. include:: units/clocks_resets.rst
.. include:: units/floorplan.rst
.. include:: units/bypass_correct.rst
