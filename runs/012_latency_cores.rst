012 Latency and codeword interval at CORES = 3 to 6
===================================================

The latency limit of at most 480 cycles is stated at CORES = 6, while the
design is built at CORES = 3 and the sign-off configuration runs the bench
only there. We measured L and the inner codeword interval in the simulator at
every core count of the accepted range, with the RTL and the model of
``3ed9eba`` and the bench change described below. None of this is part of the
sign-off run.

Method
------

``make latency-cores`` (``tools/latency_cores.mk``) writes the vectors of each
core count with ``model/gen_cases.py --cores N`` into
``build/latency_cores/coresN/cases``, four model processes at once. It then
builds ``tb/seedsnipe_fec_tb.sv`` as it stands in the simulator and runs the
11 runs of the bench at each core count. The bench instantiates dut without
parameters, and the sign-off command requires that. A configuration written
into the build folder therefore sets CORES of dut and VECTOR_CORES of the
bench. Verilator sets parameters of the top module only, so it was used at
CORES = 3 alone.

The bench needed two changes, both without effect at CORES = 3:

- ``VECTOR_CORES`` is a parameter instead of a local parameter (line 6), so
  that the configuration can set it. The bench still fails when PARAMS gives
  another core count than the vectors.
- ``+cases=DIR`` selects the vector folder, and ``tests/cases`` stays the
  default (lines 205 and 228 to 234).

A run passes only when the simulator exits with 0, the log ends in
``BENCH PASS`` with no ``BENCH FAIL`` or ``ERROR`` line, PARAMS gives the core
count and ``L = 250 + 36 CORES``, and exactly one ``FIGURE latency_cycles``
line gives that L. The sustained run must also print exactly one
``FIGURE codeword_cycles`` line with 12.000. A PARAMS or FIGURE line that does
not parse fails the run. The bench itself fails a run when any RS codeword
leaves at another latency than PARAMS gives, or when the latency differs
between codewords.

Commands, with ``LATENCY_WORK`` set to a build folder of its own:

.. code-block:: none

   make latency-cores
   make latency-cores-bad

Results
-------

All 44 runs passed. Every RS codeword of every run left exactly L cycles
after its anchor, and L equals the derivation in the Seedsnipe-FEC
specification (section Latency, and section Latency of the RS decoder chapter)
at every core count.

.. code-block:: none

   cores 6  sustained  pass  L 466  codeword_cycles 12.000
   cores 6  gaps       pass  L 466
   cores 6  framelock  pass  L 466
   cores 6  resets     pass  L 466
   latency cores: PASS, 44 runs at CORES 3 4 5 6

=====  ==================  ========  ========  ===============  ===========
CORES  L derived           L PARAMS  L         codeword_cycles  runs passed
                           (bench)   measured  (sustained)
=====  ==================  ========  ========  ===============  ===========
3      250 + 108 = 358     358       358       12.000           11 of 11
4      250 + 144 = 394     394       394       12.000           11 of 11
5      250 + 180 = 430     430       430       12.000           11 of 11
6      250 + 216 = 466     466       466       12.000           11 of 11
=====  ==================  ========  ========  ===============  ===========

At CORES = 6, L = 466 is 14 cycles inside the limit of 480. The RS decoder
chapter puts the worst-case path at L >= 464 there, and the design's constant
sits 2 cycles above it. These runs show the constant, not that margin.
Whether any run reaches the worst case of that derivation (last chunk in beat
10 of its anchor codeword, MARKER_DELAY = 30, and erasures) was not
determined.

The interval is the spacing of the accepted starts in the sustained case (230
inner codewords, one every 12 cycles) over the count of decoded codewords,
which the bench requires to equal the number sent. So 12.000 means that every
codeword sent at full rate was decoded at each core count. The RS output rate
was not measured separately.

The sustained, gaps and reset cases are byte-identical at all four core
counts, since the model gives the same words after one pass as after more. Their output checks
therefore do not tell the core counts apart, while their L does. The
framelock, sweep, noisy and norm0 cases differ from CORES = 4 up. As a check
that the configuration reaches the decoder cores and not only PARAMS, a
design at CORES = 6 was run once by hand against the framelock vectors of
CORES = 3 and failed on the decoded data:

.. code-block:: none

   ERROR at 3437000 ps, core edge 4645: case framelock beat 2031 (RS codeword 29 beat 59): got 2 f246898bc8f818a2f464, want 2 f246898bc8f818a2b464
   BENCH FAIL after 40 errors

At CORES = 3, a Verilator build of the changed bench with ``--binary
--timing`` passed all 11 runs with and without ``+cases`` pointing at the
vectors that the target writes. Those vectors equal the committed ones in
``tests/cases`` file for file. The sign-off command's design and bench checks
(``--only design,bench``) also passed with the changed bench, 14 of 14 and
15 of 15 items, with ``bench_latency_cycles=358`` and
``bench_codeword_cycles=12``.

Rejected inputs
---------------

``make latency-cores-bad`` runs the target on four bad inputs, and each must
fail with its line. They are a LATENCY_BASE of 249, the interval read from
the gaps run (which prints none), a run name that the bench does not know,
and a core count of 7, which the model refuses:

.. code-block:: none

   base: cores 6  gaps       FAIL: PARAMS gives L 466, want 465
   interval: cores 6  gaps       FAIL: 0 codeword_cycles figures
   run: cores 6  missing    FAIL: BENCH FAIL
   cores: cores 7  FAIL: the model did not write the vectors (.../bad/cores/cores7/cases.log)

The first version of the check read the wrong fields of the PARAMS line and
failed all 44 runs with ``PARAMS gives CORES 0``. It was corrected before the
runs above.

Wall time
---------

The whole target took 92 to 96 s on the build machine, about 42 s of it for
the vectors and 50 s for the 44 runs at 4 simulator threads, with a peak of
0.47 GB. The bad inputs took 7 s. Both fit a CI run. The Verilator build
of the bench at CORES = 3 took 10 to 11 minutes at 4 threads, and the sign-off
design and bench checks 9.5 minutes at 2 jobs.

Not run
-------

- The sign-off command at any core count other than 3. Coverage, the mutant
  check and the netlist simulations were not repeated at CORES = 4 to 6, and
  no netlist exists there.
- Verilator at CORES = 4 to 6, for the reason above. The figures at those
  counts come from the simulator alone.
- A bad input that fails on the simulator's exit status or on an assertion.
  That branch of the check is in place but was not seen to fail.
- The worst-case latency path of the RS decoder chapter (see above), which
  the chapter leaves to the RS decoder unit check. That check was not run here.
- ``make latency-cores`` is not yet part of ``make ci``.
