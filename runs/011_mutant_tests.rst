011 Tests for the survivors of the mutant check
===============================================

Run 005 left ten survivors of the sign-off command's mutant check without a
case: 0, 4, 13 and 25 in the draw over all modules, and 92, 96, 103, 106,
110 and 111 in the control draw. We went through each of them in the RTL to
find whether any input sequence shows it at the top ports. One of them (106)
can be shown, and the new case slipidle now catches it. For the other nine we
found no input that shows them, and the reasons are given below.

The RTL was that of ``23c696e``, with the shift table of the erasure marker
and the RS erasure lists giving zero past their end. The bench was that of the
work tree, which also held the ``+cases`` and ``VECTOR_CORES`` changes of run
012. Those have no effect at the default plusargs.

What was run
------------

The check as it stood, before any change:

.. code-block:: none

   signoff run signoff/seedsnipe_fec.toml --only mutants -j 2 --out build/h2/mutants0
   PASS  mutants      3 of 3 items passed, 1266 s

It caught 26 of 30 over all modules and 14 of 20 in control logic, both
exactly at their bars, with the same ten survivors and numbers as run 005. The
draw did not move with the RTL change. Only the line of survivor 111 moved,
from ``erasure_marker.v:239`` to 244.

With the new case in the framelock run:

.. code-block:: none

   signoff run signoff/seedsnipe_fec.toml --only bench,mutants -j 2 --out build/h2/mutants1
   PASS  bench        15 of 15 items passed, 572 s
   PASS  mutants      3 of 3 items passed, 1693 s

Both runs drew the same 56 mutants (``mutants.csv`` equal apart from the
verdict and run columns). Mutant 106 is caught in ``test=framelock``, with 26
of 30 and 15 of 20 caught in all. Most of the 572 s of the bench check is the
build. The machine was shared with a full-size layout run, so the times of
both checks are long.

Coverage was run on the same sources:

.. code-block:: none

   signoff run signoff/seedsnipe_fec.toml --only coverage -j 2 --out build/h2/coverage
   PASS  coverage     6 of 6 items passed, 1776 s

Lines are at 99.7% (1,258 of 1,262) and branches at 99.1% (560 of 565). Of
the branches left, the zero arms of the erasure list reads past entry 29
(``rs_erasure_list.v:150-151``, added in ``23c696e``) are taken in no run.
They need a list of 30 entries, that is erasures in 30 groups of eight
symbols of one RS codeword.

``python3 model/selftest.py`` passes (``SELFTEST PASS``), which includes
the comparison of every committed vector file with the model and of the case
table with the files.

The slipidle case
-----------------

Survivor 106 drops ``mk_valid || (|col_keep)`` from the clock enable of the
RS decoder (``rs_decoder.v:381``). The col_keep term is covered by col_valid,
because the parity beat always follows the last data beat of a codeword. The
mk_valid term is covered by mk_keep, by a waiting descriptor or by col_valid
in almost every cycle. The exception is a marker beat whose chunks are not
kept, which happens only after a frame slip, in the bits dropped ahead of the
new phase. When such a beat comes with no other codeword in the collect path,
with no descriptor waiting and with every RS codeword already sent, the gate
of the mutant closes. The marker-side chunk walker then misses the remaining
beats of that inner codeword, and with them the start of the new RS codeword.

The slipidle case (``model/gen_cases.py``, 2,383 stimulus lines) builds that
state from the specification. It starts locked at phase 0 and cuts inner
codeword 12 after seven beats, so the true boundary moves to b_L - 528. RS
codewords 1 to 6 fail, and the slip to trial 1 starts RS codeword 7 at chunk
14 of stream inner codeword 81. That inner codeword is sent alone, 480 idle
cycles after the one before it and 48 ahead of the next. The new start lies
in marker beat 4, behind the two beats that a waiting descriptor covers. The
generator checks the chunk, that the inner codeword arrives after the last
output beat of the RS codeword before it (with L of CORES = 3 to 6), that the
next one is at least three windows later, that RS codeword 7 decodes and
that the case ends locked. Each of these checks was seen to fail once: on a
cut at inner codeword 10 (new start at bit 64), with no pause, with no gap,
and on a model outcome changed to a failed RS codeword 7 and to a last RS
codeword out of lock. The bench plays the case in the framelock run, after
sweep and a core reset.

With mutant 106 the run fails at RS codeword 10, whose decode came late:

.. code-block:: none

   ERROR at 23700000 ps, core edge 32028: RS codeword 10 of case slipidle: dec_start 382 cycles after its anchor, PARAMS gives L = 358
   ERROR at 23700000 ps, core edge 32028: case slipidle beat 680 (RS codeword 10 beat 0): got 3 16e26b0376101badc638, want 3 62f28d2b7a96c66180e6

The same stimulus without the pause and the gap passes with mutant 106 on,
which we ran as a control on the netlist of the check. The other nine
survivors pass every run of the new bench in ``build/h2/mutants1``.

Survivors before and after
--------------------------

All ten survived the check of ``build/h2/mutants0``. After this run:

======  =======  ===============================  ==========================================  ==================================
number  draw     place                            change                                      after this run
======  =======  ===============================  ==========================================  ==================================
0       all      ``rtl/ldpc_lane.v:265``          bit 1 of the constant ``8'h81`` inverted    survives, no input shows it (a)
4       all      ``rtl/rs_key_equation.v:157``    bit 3 of the lookahead term of Q_29         survives, no input shows it (b)
                                                  stuck at 0
13      all      ``rtl/fec_crossbar.v:268``       ``~(rst | clock_need_next)`` stuck at 0     survives, no input shows it (c)
25      all      ``rtl/seedsnipe_fec.v:239``      scan_en inverted at the test pin of the     survives, no input shows it (d)
                                                  gate of core 1
92      control  ``rtl/rs_readout.v:191``         ``valid_delay != 3'd0`` stuck at 1 in busy  survives, no input shows it (e)
96      control  ``rtl/rs_correction_list.v:55``  lane_root[3] stuck at 1 in the column       survives, no input shows it (f)
                                                  match of column_denominator
103     control  ``rtl/rs_chunk_assembler.v:42``  ``slot == s[2:0]`` stuck at 1 for slot 3    survives, no input shows it (g)
                                                  and chunk 0 in the syndrome unit
106     control  ``rtl/rs_decoder.v:381``         ``mk_valid || (|col_keep)`` stuck at 0 in   caught, ``test=framelock``, case
                                                  clock_need                                  slipidle
110     control  ``rtl/rs_key_equation.v:347``    key equation busy stuck at 0                survives, no input shows it (h)
111     control  ``rtl/erasure_marker.v:244``     marker clock_enable stuck at 1              survives, no input shows it (i)
======  =======  ===============================  ==========================================  ==================================

The term of survivor 4 and the slot of survivor 103 were read from the
mutated netlist of the check: the term is ``step_select[29] & q_raw[299:290]``
of ``u_lookahead.b``, and the compare is ``chunk_slot[2:0] == 3`` with
``chunk_keep[0]``, which writes ``fill[63:48]``.

Why no input shows the others
-----------------------------

(a) At CORES = 3 no pass subtracts an old message, so use_old is 0 and
``difference`` is P sign-extended. The ``under`` arm then needs P = -128,
while the specification bounds ``|P|`` below 61 for 5-bit LLRs, so the arm is
dead. Coverage already excludes this saturation for the same reason.

(b) step_select[29] is set only in the last step (r = 29). The delta_next
loaded in that STEP_A is the discrepancy of a step 30 that never runs, since
STEP_B of r = 29 goes to SCALE_A. The theta and change written from it are
read only in the step states, and INIT_A and INIT_B load them again before
the next codeword's first step, while degree in that STEP_B still uses the
old change.

(c) With the crossbar gate open, deal2_bus copies deal1_bus, which changes
only with dl_valid, and deal3_bus loads only with deal2_row. The collect
buses load the merge, which is zero without collect1_valid, so col_data
reads 0 instead of the last word between codewords. Every user of col_*
samples it only with col_valid or col_first (``erasure_marker.v:80-93``,
``rs_decoder.v:89-97``).

(d) The test pin is high in functional mode, so the gate of core 1 passes
every edge. In idle cycles the extra edges run the issue counter and
round_region of ``ldpc_control``, so the next codeword may take another bank
region. No region is valid then, the first pass is followed from xb_sync
itself, every pass takes its region from the same round_region, and the
decisions leave only with cr_valid.

(e) With busy stuck at 1 the RS decoder's gate is open in every cycle. The
extra edges load only registers without an enable (mk_chunks, the assembler
words, which keep their value without chunk_keep, and the pipeline registers
of the readout, the correction list, the Chien search and the key equation
operand selects, which are 0 in IDLE). The queues, walkers, state machines and
counters change only on a valid, keep or state condition, which is low then,
and dec_* are loaded with 0 while valid_delay is 0 (``rs_readout.v:170-178``).

(f) The mutant is in the logic of column_denominator alone. It writes lane
3's denominator into the column that lane 3 would take as a root. An entry
loads that column only when column_take is set (lines 108 and 126), which
the mutant does not change, and then only for a root of lane 4 or 5, which
comes later in the loop and overwrites the denominator.

(g) Chunk 0 of every kept beat is also written into slot 3. The walker fills
slots 0 to 4 of each group in order, since a codeword is 68 whole groups and
starts at slot 0. The true slot-3 chunk therefore comes after any stray write
of its group. A chunk 0 that follows it in the same group can only be the
slot-4 chunk, and the group is completed from ``fill`` before the stray write
of the same iteration (lines 31 to 36 run ahead of 41 to 45).

(h) The key equation starts on syndromes_done, after the last chunk of the
RS codeword has pushed its target into the readout queue. It ends at least
one Chien search (91 cycles) before that codeword's first beat, which the
readout's assertion at first_out checks in every run. The target is in the
queue for the whole time, so readout_busy covers key_busy. This rests on the
latency contract of the specification and not on a proof.

(i) With the marker's gate open, the idle edges load count_shift (0 for the
resting group 12) and out_erase from it. The syndrome and count registers
have enables, and out_valid, out_first and out_unsat take 0 from
count_active. Only mk_erase changes while mk_valid is low, and the RS decoder
uses the flags only through the marker walker's chunk_keep, which follows
mk_valid.

The arguments for 13, 25, 92, 110 and 111 cover a whole unit and are not
proofs. The check's own proof ended undecided on all nine.

Bench time
----------

Each run of the bench on the RTL, built by the bench check of
``build/h2/mutants1`` and timed as a process, one after another:

==========  ======
run         time
==========  ======
sustained   0.18 s
idle        0.06 s
gaps        0.18 s
noisy       0.18 s
erasures    0.14 s
framelock   1.05 s
malformed   0.06 s
threshold   0.11 s
corrlist    0.11 s
registers   0.07 s
resets      0.26 s
all         2.40 s
==========  ======

The slipidle step adds 3 us of simulated time to the framelock run (22 us
before, 25 us after). On the mutated netlist of the check the framelock run
without a mutant took 3.3 s and 2.8 s before and 2.7 s and 3.6 s after (two
runs each, on a loaded machine). The bench stays at 11 runs.

Not run and open
----------------

- Gate simulation of the bench with the new step was not run, so slipidle has
  not been played on the synthesized or the final netlist. It drives scan_en
  at 0 and does not look inside dut, as every other case.
- The verification chapter (``doc/verification.rst``) does not list slipidle
  yet.
- The draw over all modules stays at its bar (26 of 30), and the control
  draw has one mutant of margin (15 of 20). The four survivors over all
  modules have no input that shows them, so only a new draw or an RTL change
  can move that count.
- The arguments show redundant or dead logic that stays in the frozen RTL:
  the Q saturation arm (0), the lookahead discrepancy of step 29 (4), the
  column denominators of columns that no root takes (96), the col_keep term
  of the RS decoder's clock enable, which col_valid covers, and the key
  equation term, which the readout covers (110).
- Until this run no case slipped the frame while the RS decoder was idle. The
  mk_valid term of the RS decoder's clock enable is the only thing that keeps
  the marker walker running on dropped chunks there, and it is now tested by
  one case at one phase.
