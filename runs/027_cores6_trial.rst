027 Sizing at CORES = 3 to 6 and the CORES = 6 trial
====================================================

The specification sets CORES by its sizing rule: the planned 6 (two
iterations, 48 macros) when the whole design synthesizes to at most 105,000
cells, which leaves room below the machine's fit for one level's whole
sign-off, and otherwise the largest count that fits. With the recovered
units of runs 025 and 026 we synthesized the design at every count and took
CORES = 6 to placement as a build of its own, beside the release flow and
not in CI.

Sizing
------

``make synth CORES=N`` on the RTL of ``d5961e2`` (CORES = 4 and 5 on
``3acd2a5``, whose RTL differs only in the key equation's take register).
L is read from PARAMS by the testbench.

=====  =======  ======  ========  ===================  =================  ====
CORES  cells    flops   area um²  ldpc_core (all)      rs_decoder         L
=====  =======  ======  ========  ===================  =================  ====
3      86,340   17,256  51,311    32,664               44,534             358
4      111,509  24,041  65,820    58,764               43,446             394
5      125,006  27,647  78,634    72,295               43,366             430
6      140,129  31,253  91,512    87,018               43,666             466
=====  =======  ======  ========  ===================  =================  ====

The rule selects CORES = 3: CORES = 4 is 111,509 cells, 6% above 105,000.
A core holds 10,901 cells at CORES = 3 and about 14,500 above it, where the
R(k-3) path is built (run 025). CORES = 4 would fit with cores of at most
about 13,100 cells, or with the RS decoder about 6,500 cells smaller.

Outline and floorplan
---------------------

``make place CORES=6 BUILD=<folder>`` derives the outline at 62% starting
utilization from the CORES = 6 netlist:

.. code-block:: none

   cell_area_um2 21155.4
   scan_growth_um2 2278.4
   macro_area_um2 72142.4
   core_um 382.32 406.08
   utilization 0.616

The die is 386.64 x 410.40 um, aspect 1.06. Two rows of three tiles stand
around the crossbar spine, each tile's six posterior banks and message bank
beside its core's logic channel; the deinterleaver's four banks are at the
West input, the RS strip and its buffer in the East column toward the output,
and the clock, AXI and scan pins on the South edge (``doc/units/floorplan.rst``,
section Six cores). The floorplan check passes 12 of 12.

.. image:: ../doc/images/cores6_place.png
   :width: 380
   :alt: CORES = 6 placement, macros in grey, cells coloured by unit

Placed timing
-------------

Placement at SS with scan flops, clock gates, 5% OCV and the uncertainty, on
the RTL of ``d5961e2``:

.. code-block:: none

   func   wns max -48.3   tns max -2938.7   worst hold +21.0
   shift  wns max 0.0     tns max 0.0
   u_rs                  205 endpoints  -48.3  u_rs.u_key_equation.use_lower_lambda[1] -> u_rs.u_chien.lambda_term[84]
   gen_core[1].u_core      4 endpoints  -18.4  lane updated -> u_min_tree local_min2
   gen_core[2].u_core      1 endpoint    -0.5

Setup misses the period by 6.5%, against the aim of about 5%. Every path of
the worst 20 runs from the key equation's operand selects through a general
multiplier into the search's term registers. The cause is the floorplan, not
a single RTL path: the RS decoder's cells spread along the whole 406 um of
the East column (orange in the picture), so units that talk every cycle sit
up to 160 um apart. Three changes were tried against it:

- The key equation's take of the erasure list now comes from a flop
  (``d5961e2``). Before it, the path from the state decode through the list's
  step into its head register missed by 124.6 ps; after it the worst is the
  -48.3 ps above.
- A register between the key equation's products and the search load, tried
  in a scratch copy and not kept, moved the miss into the key equation
  (-102.8 ps, ``change`` to ``theta``), because placement then spread those
  cells instead.

- A fence of 53 x 250 um around the spine for the RS decoder's 43,573 cells,
  tried in a scratch copy of the floorplan and not kept, packed the unit too
  densely: -167.9 ps inside the key equation, and the cores' paths fell to
  -97.3 ps as the placer shifted them.

The fix left for the next release is a floorplan that gives the RS decoder a
wider and shorter area beside its buffer macros, for example the East column
widened into the spine's end, with the key equation and the search placed
together. The cores' paths meet
except stage B of core 1 (-18.4 ps).

Wire lengths of the longest register stages at placement, from the first
trial on the release 1.1 RTL (the floorplan is the same): deal stage 3 to a
core input 443 um (139 ps of slack), core to the first collect register
396 um (169 ps), last collect register to the RS decoder 264 um (267 ps). The
crossbar deals 240 bits to each core, not 512 bits to each bank, so the wide
buses end inside the tile channels.

Testbench at CORES = 6
----------------------

The model's vectors at CORES = 6 are in ``tests/cases/cores6`` (written by
``model/gen_cases.py --cores 6``). ``make bench-cores6`` runs the locked
testbench at CORES = 6 on them in the simulator:

.. code-block:: none

   cores 6  sustained  pass  L 466, bound 480  codeword_cycles 12.000
   cores 6  idle       pass  L 466, bound 480
   ...
   cores 6  resets     pass  L 466, bound 480
   latency cores: PASS, 11 runs at CORES 6

Stage times
-----------

==============  ======  =======
stage           wall s  peak GB
==============  ======  =======
synthesis       20.8    0.94
floorplan       4.1     0.43
scan swap       1.0     0.32
power grid      1.7     0.33
global place    50.1    1.57
scan stitch     1.1     0.37
detail place    55.1    1.54
==============  ======  =======

Sign-off of the function and logic groups
-----------------------------------------

``make CORES=6 BUILD=<B> place signoff-cores6-sources`` on ``adb9ca5``, then

.. code-block:: none

   signoff run signoff/cores6/seedsnipe_fec.toml --only function,logic -j 4 -D build=<B> --out <B>/signoff/function_logic

   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  crossings    4 of 4 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  bench        15 of 15 items passed, 512 s
   PASS  coverage     5 of 5 items passed, 948 s
   PASS  gatesim      22 of 22 items passed, 1098 s
   PASS  mutants      3 of 3 items passed, 1355 s
   PASS  rtl          7 of 7 items passed, 1356 s
   Elapsed (wall clock) time: 22:54.40
   Maximum resident set size (kbytes): 9631200

The design counts 139,997 cells there. The groups took 23 minutes with four
jobs, and no process grew above 9.6 GB; the machine ran CI beside it and
never had less than 20 GB free. So the function and logic groups fit the
machine at this size. The layout groups were not run, since the design has
no routed layout at CORES = 6, so a whole run at 140,000 cells is not shown
to fit. The bench
measures L = 466 and one codeword per 12 cycles, and coverage reaches 99.7%
of lines and 99.3% of branches.

The mutant check catches 27 of 30 and 19 of 20. Besides the three
survivors of the release, which only hold a clock gate open, one survives
in the cores' minimum tree (``ldpc_min_tree.v:23``, the clip of magnitudes
above 15 stuck off). At CORES = 3 the draw does not hold it. It needs a
better case at CORES = 6, and none was written.

The configuration reads build copies of the RTL and of the testbench in
which only ``CORES`` and ``VECTOR_CORES`` are 6 (``make
signoff-cores6-sources`` fails unless each copy differs in exactly that
line), because the sign-off command sets no top parameter. The locked
testbench itself is not changed.

Not done: clock tree, routing and the static drop at CORES = 6.
