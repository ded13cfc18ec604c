029 Whole sign-off of the CORES = 6 trial: the fit of the machine
=================================================================

The requirements put the fit of one level's whole sign-off on ASAP7 at about
110,000 synthesized cells, and the machine notes record 150,000 running out of
memory. The CORES = 6 design is 140,000 cells, and before this run only its
function and logic groups had been judged (run 027). We therefore routed the
trial's database as it stood and made one whole run of level
``seedsnipe_fec_c6`` on it, before any work on the CORES = 6 floorplan. The
run was to stop the CORES = 6 work if it ran out of memory or took more than
five hours.

Inputs
------

- The placed trial of run 027 (RTL and flow of ``5b799f8``, outline 382.32 x
  406.08 um, placed setup -48.3 ps), taken on by the committed flow through
  the clock tree, scan restitch, global and detailed routing, the ECO stage,
  the final views and the GDS: ``make final views CORES=6 BUILD=<trial>``.
  Each of these stages took under two minutes.
- Configuration ``signoff/seedsnipe_fec_c6.toml`` of ``e4978e7``: the locked
  limits, ``design_c6.json`` with the locked CORES = 6 bench on
  ``tests/cases/cores6`` (11 runs), no pin order to compare.

.. code-block:: none

   signoff run signoff/seedsnipe_fec_c6.toml -j 4 -D build=<trial> --out <trial>/signoff/whole

Memory was sampled every 5 s by ``scripts/run_memory/run_memory.py``, which
sums the resident memory of the processes that work in or name each check's
folder and records the machine's available memory. A placement study of the
next run (up to 4 GB, 8 threads) ran beside it, so the lowest available
memory includes that load.

Result
------

The run fits. It took 1 h 37 min at four jobs, and no check ran out of memory.

.. code-block:: none

   PASS  drc          3 of 3 items passed, 5821 s
           note: the deck ran on 328 of the die's 1638 windows; --seed draws others
   FAIL  ir           0 of 2 items passed, 2534 s
           fail drop/VDD: 3.3409 % (at most 3), 23.4 mV at hold51089 (28.701, 167.13)
           fail drop/VSS: 3.81 % (at most 3), 26.7 mV at u_rs.u_buffer_odd.u_macro (380.02, 178.872)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for seedsnipe_fec_c6: run once with --record, and commit it
   SIGNOFF FAIL seedsnipe_fec_c6 (not signed off): 27 passed; failed: ir, record
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:37:08
   Maximum resident set size (kbytes): 19650620

Every timing, layout, function and deck check passed on the trial's routed
database: setup +7.2 ps at SS, hold +7.5 ps at FF, 0 router and deck
violations, 90% of the mutants (one survivor in the min tree, which run 030
gives a case) and 99.7% of lines. The static drop missed on both rails. The
record check had no row for the new level, as expected before a run with
``--record``.

========================  ============================================
figure                    value
========================  ============================================
wall time                 1 h 37 min at ``-j 4``
largest process           19.7 GB (resident)
lowest available memory   13.4 GB of 47.2 GB, with the study beside it
cells                     139,997 synthesized, 166,946 placed
die                       386.64 x 410.40 um (158,677 um²)
wire                      1,963,243 um
power                     405.2 mW (estimate, abstract SRAM models)
========================  ============================================

Each check's summed resident memory at its peak, and the minutes in which its
processes were seen (several checks overlap at four jobs):

===========  =======  =========
check        minutes  peak GB
===========  =======  =========
routing      62.6     13.6
timing       46.8     10.5
coverage     22.1     7.9
activity     20.2     7.3
gatesim      56.9     6.2
bench        8.5      3.9
ir           10.9     3.2
power        18.7     3.1
crossings    1.9      3.1
grid         8.9      2.6
rtl          53.1     2.5
drc          82.0     1.7
mutants      78.5     1.5
===========  =======  =========

The deck check runs on a fifth of the die's windows and ends the run: it
finished 97 minutes in, against 65 minutes on 203 of 1,014 windows at
CORES = 3 (run 028). At 140,000 cells a whole run therefore takes about 1.5
times as long as at CORES = 3, well inside the five-hour bound and a
session. The CORES = 6 work
went on (run 030).
