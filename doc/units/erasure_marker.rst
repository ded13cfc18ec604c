Erasure marker
~~~~~~~~~~~~~~

erasure_marker checks every collected inner codeword against the 48 parity
checks of H and flags the data bits that too many unsatisfied checks cover.
It sees the decisions once, in group order, and keeps only the syndromes.
The count of a bit depends on the syndromes and the shift table alone, so
the marker needs no decision buffer. The RS decoder takes the payload from
col_* itself and the flags from mk_* MARKER_DELAY cycles later.

Ports
^^^^^

================  =====  =====  ==================================================
port              dir    width  function
================  =====  =====  ==================================================
col_valid         in     1      group of decisions present
col_first         in     1      group 0
col_data          in     48     ``col_data[16i + r]`` = row r of column 3g + i
col_thresh        in     2      THRESH T, valid with col_first
col_erase_en      in     1      ERASE_EN, valid with col_first
mk_valid          out    1      data group 0 to 10 present
mk_first          out    1      data group 0
mk_erase          out    48     ``mk_erase[16i + r]`` = 1 when row r of column 3g + i
                                has more than T unsatisfied checks and ERASE_EN is 1
ev_inner_decoded  out    1      one codeword checked, with mk_first
ev_inner_unsat    out    1      that codeword has a nonzero syndrome, with mk_first
clock_enable      out    1      root gate enable, from a flop on clk
================  =====  =====  ==================================================

Syndrome pass
^^^^^^^^^^^^^

Check r of layer l covers row ``(r + s(l,j)) mod 16`` of block column j.
Rotating the 16 decisions of column j down by s(l,j) (row r of the result is
row r + s(l,j) of the column) lines each bit up with its check, so a group
adds nine rotated 16-bit words into three 16-bit accumulators. With x(j) the
16 decisions of column j, group g adds to layer l:

``S(l) := S(l) XOR rot_down(x(3g), s(l,3g)) XOR rot_down(x(3g+1), s(l,3g+1)) XOR rot_down(x(3g+2), s(l,3g+2))``

The accumulators start from zero at group 0. The shift table s(l,j) is the
localparam SHIFT, with nibble 36l + j holding s(l,j). The nine shift amounts
of a group are looked up while the beat arrives and registered beside its
decisions (in_shift), so the rotators start from flops. The group of the
arriving beat is kept one-hot (group_hot), so the lookup is one OR tree, and
col_first only replaces the one-hot word by group 0. After group 11
the final sums are copied into syndrome_hold, which frees the accumulators
for the next codeword.

Count pass
^^^^^^^^^^

Row c of column j sees check ``(c - s(l,j)) mod 16`` of layer l. Rotating
syndrome_hold of layer l up by s(l,j) gives, at row c, the check of layer l
that covers row c of column j. The three layer bits of a row are its count
(0 to 3), and the mark is

===========  ===================================
THRESH T     mk_erase bit (with ERASE_EN = 1)
===========  ===================================
0            any of the three checks unsatisfied
1            two or more
2            all three
3            never
===========  ===================================

T and ERASE_EN are taken at col_first and decoded into three mode flags
(count_mode) when the count pass starts, so the compare is a small AND-OR
per bit. The count pass covers data groups 0 to 10 only, because the
parity group carries no payload. It runs on its own group counter and shift
registers, so it does not depend on where the next codeword starts. With
nine rotators in each pass the marker has 18.

Timing
^^^^^^

With col_first visible in cycle F:

=========  ==================================================================
cycle      event
=========  ==================================================================
F          group 0 at the input, in_shift and in_data load
F + 1      group 0 added into the accumulators
F + 12     group 11 added, syndrome_hold loaded, count pass starts
F + 13     count pass, group 0
F + 14     mk_first, ev_inner_decoded and ev_inner_unsat visible
F + 24     data group 10, last mk_valid
=========  ==================================================================

``MARKER_DELAY = 14``: one cycle for the input register, eleven for the
remaining groups, one for syndrome_hold and one for the output register.
The next codeword can arrive at F + 12. Its group 0 restarts the
accumulators at F + 13, while the count pass of the first codeword reads
only syndrome_hold, and its count pass starts at F + 24, after the first one
has ended. One codeword per 12 cycles is therefore sustained.

Clock gating
^^^^^^^^^^^^

col_valid comes from the crossbar's output register with no warning a cycle
ahead, so the input registers (in_valid, in_first, in_last, group_hot,
in_data, in_shift and the side fields of group 0) are on the ungated clk.
in_data and in_shift load with col_valid, which synthesis turns into local
gates. Every other flop is on gated_clk and must change in a cycle with
``in_valid | count_active | mk_valid``. The events are high only together
with mk_first, when mk_valid keeps the gate open, so they fall in the next
cycle without a term of their own. count_shift and mk_erase load in every
enabled cycle without an enable, since their results are used only under a
valid flag. mk_erase is therefore not zero between codewords.

clock_enable is the inverted output of gate_closed_q, a flop on clk that
holds the inverted enable, loaded with rst or the need of the next cycle,
``col_valid | in_valid | count_active``. in_valid follows col_valid,
count_active starts from in_valid and mk_valid follows count_active, so the
gate is open in every cycle of the need and closes one cycle after it at
most. An assertion fails when the need is high while the gate is closed.

Verification
^^^^^^^^^^^^

tests/units/marker_vectors.py computes the syndromes and marks from the
definitions of the Inner code section, with the shift table read from the
text of this specification, and checks every codeword against the reference
model (model/fec_model/marker.py) before it writes the vectors. The codewords
are all-zero, all-one, encoder outputs with 0 to 20 flipped bits and random
words, with every THRESH value, ERASE_EN mostly on, gaps of 0 to 20 cycles
and half of them back to back. Side fields on beats other than group 0 are
random. tests/units/tb_erasure_marker.sv runs the unit behind its root gate
and checks every output cycle, mk_first exactly MARKER_DELAY cycles after
col_first, each mk_erase beat and both events.

tests/units/run_units.sh runs it on two vector sets of 600 codewords (seeds
1 and 2), and once more on the first set with rst pulsed for three cycles in
group 5 of every 37th codeword. After each pulse the outputs must stay idle
until the next codeword that starts after it. A run on vectors with one
flipped expected bit must fail, and does.

A mutation probe of 15 single edits to the unit (shift table entries,
rotation directions, count modes, group counts, the unsat event, accumulator
start, hold load, side field capture, reset and gating terms) was run against
these testbenches. It is not part of the unit scripts. 13 edits fail a run.
The edit of a gating term names the need, which now feeds only the enable
assertion, so it weakens the assertion, leaves the enable alone and survives,
and no testbench notices the weaker need. The second edit of the shift table
names a constant that the current table no longer holds, so it was not
applied.
