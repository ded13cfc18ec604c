005 Mutant check on the whole RTL
=================================

The sign-off command's mutant check was run on the RTL of commits ``e460b5c``
and ``c8fcc5c`` (``--only mutants``). It stopped before drawing a mutant,
because the bench must first pass on the RTL as the mutant flow reads it, and
every run failed there:

.. code-block:: none

   ERROR mutants  1 of 2 items passed, 163 s
     error run: with no mutant on, run test=sustained of seedsnipe_fec_tb does not
     pass on the RTL as Yosys reads it: ... RS codeword 0 of case sustained:
     dec_start 716 cycles after its anchor, PARAMS gives L = 466

What was seen:

- Every run of the bench gives its first output beat at core edge 979, whatever
  its stimulus, with zeroed 16-bit chunks and dec_uncorrectable set. The offset
  was 250 cycles both at L = 456 and at L = 466.
- The same bench passes every run on the RTL in the bench check (``--only
  bench``, 15 of 15) and in the four-state simulator, and on the synthesized
  netlist of 09:43 in the gate simulation check (11 runs from random starts
  and all ones, ``--only gatesim``, synthesized netlist only, since no final
  netlist existed).
- Keeping the clock gate wrapper out of the mutant flow (``[[mutants.keep]]``
  on ``fec_clock_gate``) did not change the result.
- A copy of the RS decoder read the same way could not be simulated on its own,
  since the written netlist keeps word-level cells that no simulator model
  covers, so the fault is not yet placed in a unit.

The cause is not found. The check stays in ``signoff/pending`` and in CI, where
it runs and fails in the same way, and the next step is to read the flattened
design's RS readout start against the RTL's in a traced run.

Cause and fix
-------------

We placed the fault by reading the design the way the mutant check does and
keeping one unit at a time as RTL. With the decoder cores kept as RTL the first
beat came on time and only the zeroed chunks were left, which pointed at the
RS decoder. Two variable part-select writes were the cause:

- ``fill[16*slot +: 16]`` in ``rs_chunk_assembler``, which serves the RS buffer
  writer, the syndrome unit and the erasure list;
- ``region_state[16*round_region +: 15]`` in ``ldpc_control``.

The netlist of the mutant check writes each of them as a select at a negative
offset, such as ``data[$signed(-16*slot) +: 48]``. That is legal Verilog, and
the four-state simulator gives the word at its offset. The bench simulator of
the check reads it as offset 0 and warns at all 15 such places:

.. code-block:: none

   %Warning-SELRANGE: .../mutated.v:60142:27: Extracting 48 bits from only 16 bit number
      60142 |   assign _06643_ = _91510_[$signed(_06642_) +: 48];

A small test of the select gave ``000000001234`` for offsets 0, -16 and
-32 in the bench simulator, where the four-state simulator gives
``xxxxxxxx1234``, ``xxxx1234xxxx`` and ``1234xxxxxxxx``. As a result only slot 0
and the completing slot of each RS buffer word kept data, and the decoder
cores lost the norm, thresh, erase_en and anchor of regions 1 and 2, so the RS
codewords were timed from wrong anchors. The 250-cycle offset that matched
LATENCY_BASE was a coincidence of the case timing. The registers run of the
same check was 512 cycles late.

Both writes now loop over the slots or regions and write at constant offsets
(``bad8e47``, ``8b453e2``, ``ee235b7``). The valid bit of the region state is
written the same way, because its variable index made the netlist drive the
whole 48-bit vector against the field writes, which stopped the bench build
with ``%Error-BLKANDNBLK``. Each new module was proved equivalent to its old
version by an induction proof (SLOTS 4 and 5, CORES 3), and the proof was seen
to fail on copies with a wrong slot or region. The RS decoder unit check (13
cases) and the decoder core unit check (26 cases) pass.

Mutant check after the fix
--------------------------

The check was run on ``ee235b7`` at CORES = 3 with the vectors of ``c98066e``
(``--only bench,mutants -j 4``, 807 s in all, of which 805 s for the mutants).
Every bench run passes on the RTL as the mutant check reads it, but both bars
are missed:

.. code-block:: none

   PASS  bench        15 of 15 items passed, 210 s
   OPEN  mutants      1 of 3 items passed, 805 s
     fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
     fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)

==========================  ======================  ======================
item                        ``c8fcc5c``, CORES 6    ``ee235b7``, CORES 3
==========================  ======================  ======================
bench runs with no mutant   0 of 11 pass            11 of 11 pass
all modules                 not drawn               25 of 30 caught
control logic               not drawn               13 of 20 caught
==========================  ======================  ======================

A trial on ``bad8e47`` with the first form of the region fix, before the root
gate enables of ``2f4b9f7``, caught 26 of 30 and 15 of 20. The draw follows the
text of each expression, so the new enable logic and the loops above drew
other mutants.

The survivors of ``ee235b7`` are these:

======  =======  ======================================  ============================================================
number  draw     place                                   change
======  =======  ======================================  ============================================================
0       all      ``rtl/ldpc_lane.v:265``                 bit 1 of the constant ``8'h81`` inverted
4       all      ``rtl/rs_key_equation.v:157``           bit 3 of a one-hot operand select stuck at 0
10      all      ``rtl/erasure_marker.v:162``            ``first_thresh == 2'd0`` stuck at 0
13      all      ``rtl/fec_crossbar.v:268``              ``~(rst | clock_need_next)`` stuck at 0
25      all      ``rtl/seedsnipe_fec.v:239``             scan_en inverted at the test pin of a core's gate
92      control  ``rtl/rs_readout.v:191``                ``valid_delay != 3'd0`` stuck at 1 in busy
95      control  ``rtl/rs_correction_list.v:126``        take of numerator 29 stuck at 1
96      control  ``rtl/rs_correction_list.v:55``         lane_root[3] stuck at 1 in the column match
103     control  ``rtl/rs_chunk_assembler.v:42``         ``slot == s[2:0]`` stuck at 1 in the syndrome unit
106     control  ``rtl/rs_decoder.v:381``                ``mk_valid || (|col_keep)`` stuck at 0 in clock_need
110     control  ``rtl/rs_key_equation.v:347``           key equation busy stuck at 0
111     control  ``rtl/erasure_marker.v:239``            marker clock_enable stuck at 1
======  =======  ======================================  ============================================================

Open items:

- The cases threshold0 and corrlist1 below were added for survivors 10 and
  95. The others have no new case.
- Survivors 0, 4, 95 and 96 change the function and need cases that reach
  them. Survivor 95 shows only when list 1 holds 30 entries and the last has
  a nonzero value, and the corrlist case puts its 30 corrections in list 0
  (see the corrlist1 case below). In survivor 96 a lane that is no root writes the denominator of the column
  that the next root takes, which a later root overwrites or no entry takes,
  so it may have no effect at all. No case was tried for 0, 4 and 96.
- Survivors 13, 92 and 111 only hold a root gate open, so they show as power
  and not at the outputs. Survivor 25 shows only when scan_en is high, which
  no bench run drives.
- Survivors 106 and 110 drop one term of the RS decoder's clock enable, and
  other terms kept the gate open in every run. The readout is busy from the
  last chunk of each RS codeword until its output, which spans the key
  equation, and col_valid and the waiting descriptors stand for the dropped
  input terms a cycle ahead. These terms may therefore be redundant for the
  gate, and no case was found that reaches them.
- Survivor 103 also writes a chunk into another slot of its group. The chunk
  walker fills the slots of a group in order, so the right chunk usually
  overwrites it before the group completes. We have not worked out whether any
  input that the walker gives can show it.
- Gate simulation, synthesis and placement were not run again on the changed
  RTL. The logic is proved equivalent, so no change of function is expected,
  but the timing of the two units is unchecked.
- No own check guards against a new variable part-select write. The SELRANGE
  warning in the build log of the mutant check is the only sign of one.

Threshold 0 case
----------------

Survivor 10 showed that no case ran at THRESH 0. The threshold0 case
(``20e4a58``) plays the threshold stimulus at CONTROL 0x0000_0102 after a core
reset in the threshold run. The marker then flags 338 bits, the erasure list
overflows and the RS codeword is corrected without erasures. The check was run
again on the RTL and bench of ``20e4a58`` (759 s for the mutants):

.. code-block:: none

   PASS  bench        15 of 15 items passed, 221 s
   OPEN  mutants      2 of 3 items passed, 759 s
     fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)

===============  ===================  ===================
draw             ``ee235b7``          ``20e4a58``
===============  ===================  ===================
all modules      25 of 30, fails      26 of 30, passes
control logic    13 of 20, fails      13 of 20, fails
===============  ===================  ===================

Mutant 10 is now caught in the threshold run, and the other eleven survivors
are unchanged. The control draw still misses its bar by one mutant.

Correction list 1 case
----------------------

The corrlist1 case (``7dc29fc``) swaps the two plans of corrlist and is played
after a core reset in the corrlist run. The second RS codeword after a reset
fills correction list 1, so 30 wrong erasures now fill that list. The check
was run again on the RTL and bench of ``7dc29fc`` (818 s in all):

.. code-block:: none

   PASS  bench        15 of 15 items passed, 283 s
   FAIL  mutants      3 of 4 items passed, 815 s
     fail pending/*: nothing fails under the pending row seedsnipe_fec:mutants: remove the row

===============  ===================  ===================  ===================
draw             ``ee235b7``          ``20e4a58``          ``7dc29fc``
===============  ===================  ===================  ===================
all modules      25 of 30, fails      26 of 30, passes     26 of 30, passes
control logic    13 of 20, fails      13 of 20, fails      14 of 20, passes
===============  ===================  ===================  ===================

Mutant 95 is caught in the corrlist run. Both bars are met, and the check
fails only because its row still stands in ``signoff/pending``. Survivors 0,
4, 13, 25, 92, 96, 103, 106, 110 and 111 remain as listed above, and the
control draw has no margin left.
