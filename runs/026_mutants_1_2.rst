026 Mutant check and coverage on the release 1.2 RTL
=====================================================

The RS decoder and the decoder cores of release 1.2 (``3acd2a5``) pass the
sign-off command's mutant check with 27 of 30 caught over all modules and
18 of 20 in control logic, against bars of 26 and 14. Five mutants survive.
Under row RA-2 of the design review (``doc/design_review.rst``), logic that no
input can show at the ports is removed, and a survivor that shows at the
ports gets a case. We looked for an input that shows each survivor, by reading
the RTL and by simulation. None of the five shows at the ports. Two of them
sit in logic that does nothing at the ports, which we removed. The other three
only keep a root clock gate open and stay.

What was run
------------

The functional groups on ``3acd2a5`` as committed, then on the same commit
with the two RTL changes below:

.. code-block:: none

   signoff run signoff/seedsnipe_fec.toml --only design,bench,mutants,coverage -j 4 --out build/so0
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        15 of 15 items passed, 214 s
   PASS  coverage     5 of 5 items passed, 556 s
   PASS  mutants      3 of 3 items passed, 749 s

   signoff run signoff/seedsnipe_fec.toml --only design,bench,mutants,coverage -j 4 --out build/so1
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        15 of 15 items passed, 183 s
   PASS  coverage     5 of 5 items passed, 495 s
   PASS  mutants      3 of 3 items passed, 555 s

Both runs drew the mutants with the default seed. The survivors of ``so0``
are the ones below. The place of the first and the last was read from the
mutated netlist of the check: survivor 5 is bit 3 of the term
``step_select[29] & q_raw[299:290]`` of ``u_lookahead.b``, and survivor 102 is
the compare ``chunk_slot[2:0] == 3`` for chunk 0, which writes ``fill[63:48]``.
Both are the places of survivors 4 and 103 of run 011.

Besides the check, we ran these simulations outside the repository:

- Every run of the bench on the mutated netlist of ``so0``, with a module
  bound into the top that writes every output port in every cycle of its
  clock (dec_*, the AXI responses and scan_out). For each of the five
  survivors the file is the same as without a mutant, in all 11 runs. Two
  caught mutants (1 and 2) differ from line 1,253 of the registers run and
  line 4,037 of the corrlist run, so the comparison does see a change.
- The key equation of ``3acd2a5`` beside a copy with survivor 5 applied, on
  6,000 codewords: 1,500 with 8 to 15 errors and no erasures, 1,500 with 8
  to 15 errors and erasures, 1,500 with 0 to 15 errors and erasures, and
  1,500 random syndrome sets with 0 to 31 erasures. delta_next, theta or
  change differ in 35,035 of 402,061 cycles, and the outputs differ in none.
  The same bench with the bit of Q_28 stuck instead differs in 7,665 cycles.
- The chunk walker with the old and the new chunk assembler side by side,
  at SLOTS = 5 (syndromes and erasure lists) and at SLOTS = 4 (buffer
  writer), on 2.5 million cycles of random beats, starts, gaps, cut inner
  codewords and resets. The held slot differs in 2.0 million cycles, and the
  outputs differ in none of them. A control that loads slot 2 from every kept
  chunk instead differs in 1.76 million cycles.

The RS unit testbench (``tests/units/run_rs_decoder.sh``) passes all 22 of
its cases on the changed RTL, with the expected fails where expected, in
16 s.

Survivors
---------

======  =======  ===================================  =========================================  ========================
number  draw     place                                change                                     outcome
======  =======  ===================================  =========================================  ========================
5       all      ``rtl/rs_key_equation.v:152``        bit 3 of the lookahead term of Q_29        logic removed (a)
                                                      stuck at 0
15      all      ``rtl/fec_crossbar.v:268``           ``~(rst | clock_need_next)`` stuck at 0    stays, gate only (c)
27      all      ``rtl/seedsnipe_fec.v:239``          scan_en inverted at the test pin of the    stays, gate only (c)
                                                      gate of core 1
92      control  ``rtl/rs_readout.v:191``             ``valid_delay != 3'd0`` stuck at 1 in      stays, gate only (c)
                                                      busy
102     control  ``rtl/rs_chunk_assembler.v:42``      ``slot == s[2:0]`` stuck at 1 for slot 3   logic removed (b)
                                                      and chunk 0 in the syndrome unit
======  =======  ===================================  =========================================  ========================

(a) The lookahead forms delta_(r+1) in STEP_A of step r from coefficient r of
Q. In step 29 that is delta_30, and no step 30 runs, because STEP_B of step
29 goes to SCALE_A. theta and change, loaded from it in that STEP_B, are read
only in the step states, and INIT_A and INIT_B load them again before the
next codeword. A codeword with 8 to 15 errors therefore does not show the
mutant, which the key equation simulation above confirms. Q_29 now stays
out of the lookahead select (``q_ahead`` takes ``{1'b0, step_select[28:0]}``),
as p_ahead already leaves out its own term past 29.

(b) The walkers count the slots of a codeword up from 0 with every kept
chunk and restart at 0 only at a codeword start or a reset. The chunk of the
last held slot (slot 3 of five, slot 2 of four) is thus always the last kept
chunk before the one that completes the group, and the group is taken from
``fill`` before the same chunk's own write. Every earlier load of that slot
is overwritten first. The compare for that slot is removed, and the slot
takes every kept chunk. Slots 0 to SLOTS - 3 keep their compare, because a
later chunk of the group would overwrite them.

(c) Each of these only changes whether a root clock gate is open. Survivors
15 and 92 hold the crossbar gate and the RS decoder gate open in every cycle,
and 27 raises the test pin of the gate of core 1 in functional mode. The
arguments of run 011 (c), (d) and (e) give the extra loads, and the port
comparison above finds no change at any output in any cycle. Clock gating
and full scan are required of the block, so the enables and the test pin
stay, and these three stay as survivors for that reason. The crossbar and
the top are unchanged since run 011, but the cores and the RS decoder were
reworked, and arguments (d) and (e) were not redone on their registers. For
them the port comparison is the evidence on the new RTL.

Cells
-----

Synthesis of the whole design (``make synth``, CORES = 3) before and after
the two changes:

==========  ============  ===========  ============  ===========
unit        cells before  cells after  flops before  flops after
==========  ============  ===========  ============  ===========
rs_decoder  44,199        43,974       7,186         7,185
total       85,903        85,703       17,255        17,254
==========  ============  ===========  ============  ===========

The other units move by up to 15 cells between the two runs without any change
to their RTL.

Before and after
----------------

=====================  ======================  ======================  =====
figure                 before (``so0``)        after (``so1``)         bar
=====================  ======================  ======================  =====
caught, all modules    27 of 30                28 of 30                26
caught, control        18 of 20                19 of 20                14
survivors              5, 15, 27, 92, 102      15, 27, 92              --
lines                  99.70% (1,332/1,336)    99.70% (1,334/1,338)    90%
branches               99.34% (602/606)        99.34% (604/608)        90%
bench, all runs        1.63 s                  1.77 s                  40 s
=====================  ======================  ======================  =====

The draw moved only where the RTL changed. Survivors 5 and 102 and a
third mutant of the slot writes of the syndrome assembler (8 of ``so0``,
caught) left it, and three mutants came in: bit 1 of operand_b of key equation multiplier
27 and bit 20 of the erasure assembler's group (both caught in
``test=corrlist``), and group_list stuck at 1 in the erasure list's write
select (caught in ``test=erasures``). Every other mutant kept its place and
verdict. No case was added, so the bench runs and the vector files are those
of ``3acd2a5``.

Coverage
--------

Both runs left the same four points, and no exclusion was added. The two
exclusions of ``signoff/seedsnipe_fec.toml`` each match two points in both
runs.

.. code-block:: none

   rtl/fec_registers_counter.v:50  if         end else if (total[32]) begin
   rtl/rs_correction_list.v:78     cond_then  wire divide_list = other_ready ? other_list : active_list;
   rtl/rs_framer.v:76              if         end else if (sweep_step == 9'd338) begin
   rtl/rs_framer.v:185             cond_then  sweep_step <= (sweep_step == 9'd338) ? 9'd1 : sweep_step + 9'd1;

None of them lies in code that this run changed, and we did not study them
further.

Bench time
----------

The check gives 1.77 s for all 11 runs on the changed RTL (``so1``). Each
run timed as a process on our own build of the bench with the changed RTL:

==========  ======
run         time
==========  ======
sustained   0.09 s
idle        0.05 s
gaps        0.13 s
noisy       0.09 s
erasures    0.05 s
framelock   0.79 s
malformed   0.06 s
threshold   0.07 s
corrlist    0.06 s
registers   0.05 s
resets      0.14 s
all         1.58 s
==========  ======

Not run and open
----------------

- Gate simulation, equivalence and the layout groups were not run on the
  changed RTL.
- The arguments for survivors 15, 27 and 92 are not proofs, and the check
  did not prove them equivalent either. The port comparison covers the 11
  bench runs only.
- The removal in (b) rests on the order in which the walkers issue slots,
  checked by simulation only. A walker that skipped a slot would now corrupt
  the last held slot instead of leaving its old value.
- The RS chapter (``doc/units/rs_decoder.rst``) does not describe either
  change.
