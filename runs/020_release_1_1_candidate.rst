020 Release 1.1 candidate: sign-off from a clean checkout of 981951d
====================================================================

The first candidate of release 1.1, ``981951d`` (the layout changes of run
018, build f), was cloned into a folder of its own with an empty build
folder, and ``make signoff SIGNOFF_RECORD=--record`` ran there once: the
flow to the final database and the views, the sign-off command with every
check (``-j 4``), then the project's own checks on the final database. The
whole run took 91 minutes, of which the sign-off command 78 (its last check
ended at 4,692 s). Figures
rest on the abstract SRAM models and are estimates.

.. code-block:: none

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  placement    4 of 4 items passed, 224 s
   PASS  crossings    4 of 4 items passed, 500 s
   PASS  lvs          7 of 7 items passed, 650 s
   PASS  equiv        6 of 6 items passed, 769 s
   PASS  grid         7 of 7 items passed, 1247 s
   PASS  bench        15 of 15 items passed, 1444 s
   PASS  parasitics   3 of 3 items passed, 1559 s
   PASS  electrical   13 of 13 items passed, 1559 s
   PASS  slack        36 of 36 items passed, 1563 s
   PASS  corners      11 of 11 items passed, 1563 s
   PASS  coverage     6 of 6 items passed, 2108 s
   PASS  power        4 of 4 items passed, 2170 s
   PASS  macros       11 of 11 items passed, 2362 s
   PASS  exceptions   3 of 3 items passed, 2517 s
   PASS  clocks       16 of 16 items passed, 2519 s
   PASS  constrained  19 of 19 items passed, 2519 s
   PASS  sdc          21 of 21 items passed, 2519 s
   PASS  ir           2 of 2 items passed, 2554 s
   PASS  gatesim      22 of 22 items passed, 3042 s
   PASS  routing      6 of 6 items passed, 3133 s
   PASS  rtl          7 of 7 items passed, 3527 s
   PASS  drc          3 of 3 items passed, 4550 s
   PASS  mutants      3 of 3 items passed, 4692 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS seedsnipe_fec: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures of the sign-off command: setup +3.3 ps (func, SS, ``llr_valid`` to
``u_deinterleaver.in_data[155]``), hold +9.3 ps (FF), cell area 19,624 um²
(run 016: 20,093), power 253.54 mW (254.53), static drop VDD 2.57% and VSS
2.72% (2.77% and 2.72%), wire 1.465e6 um, 103,676 timed endpoints and the
108,766 cells of synthesis, which did not change. The rebuilt pin order
equals ``views/pin_order.txt``.

Every own check passed and failed on its bad inputs: floorplan and scan
targets (11 checks on the placed design, 2 on the final one: 16 chains of
1,467 or 1,468 flops and chain 15 of 368, 7 lockup latches on the map),
scan shift through every chain, the four-state reset check, SLVT share
0.00%, port latencies of 5 and 5 cycles, idle power 3.36% (3.77 mW idle
against 112.07 mW sustained, clock 2.22 and 25.68 mW), the bump feed points,
the clock tree table, and the view checks (LEF pins, and the Liberty of
both corners against flat timing within 1 ps on checks and 3 ps on
delays).

Why it was not released
-----------------------

Release 1.1 aims at +10 ps of setup at sign-off. The candidate has +3.3 ps
on an LLR input path. The flow's ECO stage ended at +5.1 ps with a setup
margin of 5 ps; run 021 sets that margin from this gap.

Hold buffers
------------

The candidate holds 3,574 hold buffers (1.0: 10,292). ``make hold-buffers
clock-arrival`` on its build gave the tables that run 021 gives for the
release, within 0.1 ps on every slack and error figure, since the two
differ only in the ECO stage's setup repair.

Not run
-------

- The checks that had nothing to judge (frozen, antenna, levels, faults).
- The deck sampled 203 of the 1,014 windows.
