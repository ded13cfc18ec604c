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
