023 Sign-off of 8aba242 from a clean checkout, against the record of release 1.1
================================================================================

``8aba242`` adds the skew breakdown of run 022 to the own checks and changes
no file that the flow reads. It was cloned into a folder of its own with an
empty build folder, and ``make signoff`` ran there without ``--record``, so
that the record check compares the run's figures with ``runs/signoff.csv``
of run 021. CI (``.ci/run`` with an empty environment and HOME) ran on
another clean checkout of the same commit beside it. Figures rest on the
abstract SRAM models and are estimates.

.. code-block:: none

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  grid         7 of 7 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 341 s
   PASS  lvs          7 of 7 items passed, 428 s
   PASS  crossings    4 of 4 items passed, 464 s
   PASS  placement    4 of 4 items passed, 820 s
   PASS  macros       11 of 11 items passed, 1220 s
   PASS  electrical   13 of 13 items passed, 1424 s
   PASS  parasitics   3 of 3 items passed, 1428 s
   PASS  slack        36 of 36 items passed, 1434 s
   PASS  corners      11 of 11 items passed, 1434 s
   PASS  bench        15 of 15 items passed, 1527 s
   PASS  power        4 of 4 items passed, 1663 s
   PASS  coverage     6 of 6 items passed, 2277 s
   PASS  exceptions   3 of 3 items passed, 2565 s
   PASS  clocks       16 of 16 items passed, 2566 s
   PASS  constrained  19 of 19 items passed, 2566 s
   PASS  sdc          21 of 21 items passed, 2567 s
   PASS  ir           2 of 2 items passed, 2689 s
   PASS  routing      6 of 6 items passed, 2749 s
   PASS  gatesim      22 of 22 items passed, 3171 s
   PASS  rtl          7 of 7 items passed, 3276 s
   PASS  drc          3 of 3 items passed, 4390 s
   PASS  mutants      3 of 3 items passed, 4508 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS seedsnipe_fec: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEF is byte for byte that of run 021, and the 22 figures of the
record equal those of run 021. Every own check passed on the final database
and failed on its bad inputs, among them the skew breakdown of run 022,
whose report equals that of run 022, and the three bad inputs of
``skew_by_branch.py``. ``make signoff`` ended with 0 after 86 minutes.

CI passed in 27 minutes.

Not run
-------

- The checks that had nothing to judge (frozen, antenna, levels, faults).
- The deck sampled 203 of the 1,014 windows.
