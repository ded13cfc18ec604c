016 Release 1.0: sign-off from a clean checkout
===============================================

The release candidate ``0bd53f5`` was cloned into a folder of its own with
an empty build folder, and ``make signoff`` ran there once: synthesis, every
layout stage, the ECO stage, the GDS merge and the views, then the sign-off
command with every check (``-j 4``, without ``--record``, so that the record
check compares the run's figures with ``runs/signoff.csv`` of run 014), then
the project's own checks on the final database. The flow and the views took
about 4 minutes, the sign-off command 70 and the own checks about 25. The
candidate is tagged ``v1.0``. Figures rest on the abstract SRAM models and
are estimates.

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  placement    4 of 4 items passed, 111 s
   PASS  grid         7 of 7 items passed, 143 s
   PASS  lvs          7 of 7 items passed, 465 s
   PASS  equiv        6 of 6 items passed, 558 s
   PASS  crossings    4 of 4 items passed, 1018 s
   PASS  bench        15 of 15 items passed, 1493 s
   PASS  macros       11 of 11 items passed, 1530 s
   PASS  electrical   13 of 13 items passed, 1538 s
   PASS  parasitics   3 of 3 items passed, 1542 s
   PASS  slack        36 of 36 items passed, 1546 s
   PASS  corners      11 of 11 items passed, 1546 s
   PASS  power        4 of 4 items passed, 1651 s
   PASS  ir           2 of 2 items passed, 1859 s
   PASS  coverage     6 of 6 items passed, 2049 s
   PASS  routing      6 of 6 items passed, 2281 s
   PASS  exceptions   3 of 3 items passed, 2661 s
   PASS  constrained  19 of 19 items passed, 2662 s
   PASS  clocks       16 of 16 items passed, 2662 s
   PASS  sdc          21 of 21 items passed, 2662 s
   PASS  rtl          7 of 7 items passed, 2702 s
   PASS  gatesim      22 of 22 items passed, 2733 s
   PASS  drc          3 of 3 items passed, 4104 s
   PASS  mutants      3 of 3 items passed, 4203 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS seedsnipe_fec: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEF of the release build is byte for byte that of run 014, and the
rebuilt pin order equals ``views/pin_order.txt``. Every figure of the run
equals that of run 014 (setup +14.3 ps, hold +4.3 ps, power 254.53 mW,
VDD 2.77%, VSS 2.72%, 108,766 cells after synthesis), so the README and the
integration notes needed no change.

The own checks on the release database passed and gave the figures of run
014: the floorplan and scan targets (11 checks), the scan shift through all
16 chains of the final database, the four-state reset check, SLVT share
0.00%, port latencies of 5 and 5 cycles at every core, the idle power ratio
of 3.34%, the bump feed points equal to the committed file, and the clock
tree table of run 014 (insertion mean 404.4 ps, hold buffers 10,292). Each
check also failed on its bad inputs, and ``make signoff`` ended with 0.

Not run
-------

- The checks that had nothing to judge (frozen, antenna, levels, faults).
- The deck sampled 203 of the 1,014 windows, as in run 014.
- The clock plan items of run 015 stay missed. They are targets of the
  specification that no sign-off limit covers.
