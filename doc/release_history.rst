Release history
===============

Five releases came before release 2.2. Releases 1.0 to 2.0 each had
``SIGNOFF PASS`` from one run of their release target from a clean checkout
with an empty build folder. Release 2.1 has no such run: its one clean run of ``make
functional-eco-signoff`` failed, and its pass comes from the sign-off command
run again on that run's build folder (below). The run records in ``runs/``
hold the reports. This page keeps their figures, which the README no longer
repeats. Layout, timing and power figures rest on
the abstract SRAM models and are estimates.

Releases 1.0 to 2.1
-------------------

The commits are named, since a tag may not travel with the repository:

- Release 1.0, ``0bd53f5`` (tag ``v1.0``): ``SIGNOFF PASS`` with 30 checks
  (run 016, the figures of run 014).
- Release 1.1, ``a486ba4``: the same RTL (unchanged since ``23c696e``),
  testbench, outline, pins and constraints, with the scan chains ordered from the clock
  tree, lockup latches between root branches, bank clock taps behind a
  buffer, hold margins from measured error and a larger ECO setup margin.
  ``SIGNOFF PASS`` with 29 checks (the record check had nothing to compare,
  since ``--record`` wrote ``runs/signoff.csv`` anew), and every own check
  passing on the same database (run 021). It has 3,574 hold buffers against
  10,292. A clean checkout of ``8aba242`` gave the same final DEF and the
  same figures (run 023).
- Release 1.2, ``adb9ca5``: decoder cores and RS decoder with less area
  (85,666 cells against 108,793), in the outline, pins, constraints and
  interface of 1.1, with the pins now placed from the committed pin order.
  ``SIGNOFF PASS`` with 29 checks (``--record`` wrote ``runs/signoff.csv``
  anew), and every own check passing on the same database except the slow
  timing model's comparison with flat timing, which the model writer misses
  by 0.14 ps on two AXI setup arcs, pessimistically (run 028, listed in
  ``signoff/pending``).

- Release 2.0, ``29b8539`` (tag ``v2.0``): the planned CORES = 6, closed
  from its first full pass (run 030) by the flow changes of run 031. ``make
  signoff CORES=6`` gave ``SIGNOFF PASS`` of ``seedsnipe_fec_c6`` with 28
  checks (lock N/A in the clone, which has no lock beside it; ``--record``
  wrote its figures), and ``make signoff`` gave ``SIGNOFF PASS`` of
  ``seedsnipe_fec`` with 28 checks on the layout of 1.2, byte for
  byte. Every own check passed at both levels except the slow timing
  model's comparison with flat timing on two AXI setup arcs, which the
  model writer misses by up to 1.30 ps (listed in ``signoff/pending``, run
  032).

- Release 2.1, ``5008c2d`` (tag ``v2.1``): the functional ECO on the 2.0
  layout at CORES = 6. ``make functional-eco-signoff CORES=6`` from a clean
  clone of ``421fbae`` beside the lock gave ``SIGNOFF FAIL`` with 29 checks
  passed and equiv undecided on 27 registers of the Chien search, because
  files.synth was a resynthesis that restructures a unit the change does not
  touch. With the patched netlist of ``5008c2d`` (the 2.0 synthesized
  netlist with the ECO's edits) the whole sign-off command gave ``SIGNOFF
  PASS`` of ``seedsnipe_fec_c6_bypass`` with 30 checks, lock and frozen
  among them (``--record`` wrote its figures), on the same build, whose
  layout the fix leaves byte for byte as it was (run 033). Every own check
  passed on that build but the slow timing model's tool row. The 2.1
  commits change no file that the 2.0 levels' layouts, benches or own
  checks read (the make files gain the ECO's targets, the proof rules take
  their inputs as variables with the 2.0 defaults, and the documents gain
  the ECO's chapter), and CI on ``c70d8c6`` (the proof's guide for the
  patched netlist) builds both 2.0 final DEFs byte for byte, so the 2.0
  sign-off of both levels stands for them.


Targets and results, 1.0 to 2.1
-------------------------------


The 1.0 column comes from run 014 (``runs/014_whole_signoff.rst``, flow of
``a869639``, released unchanged as ``0bd53f5`` in run 016), the 1.1 column
from run 021 (``runs/021_release_1_1.rst``, ``a486ba4``) and the 1.2 column
from run 028 (``runs/028_release_1_2.rst``, ``adb9ca5``) and the 2.0 column
from the CORES = 6 release run 032 (``runs/032_release_2_0.rst``,
``29b8539``), and the 2.1 column from the ECO build's release run 033
(``runs/033_release_2_1.rst``, ``5008c2d``), unless a cell names another run. The CORES = 3 layout of 2.0
is that of 1.2, so the 1.2 column stands for it too, with its new static
drop. The status column is that of 2.1, the ECO build at CORES = 6. Layout, timing and
power figures rest on the abstract SRAM models and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - 1.0 (run 014, 0bd53f5)
     - 1.1 (run 021, a486ba4)
     - 1.2 (run 028, adb9ca5)
     - 2.0 (run 032, 29b8539, CORES = 6)
     - 2.1 (run 033, 5008c2d, ECO build)
     - status 2.1
   * - setup at SS, 5% OCV, 1.35 GHz
     - met in func and shift (1.1 aims at +10 ps)
     - +14.3 ps worst (func, SS), extracted parasitics
     - +11.2 ps worst (func, SS, ``llr_valid`` to the deinterleaver), extracted parasitics
     - +26.6 ps worst (func, SS, ``llr_valid`` to the deinterleaver), extracted parasitics
     - +17.4 ps worst (func, SS), extracted parasitics
     - +17.4 ps worst (func, SS), the 2.0 path; the changed paths +47.7 ps at least
     - met
   * - hold at SS and FF
     - met
     - +4.3 ps worst (func and shift, FF)
     - +9.3 ps worst (func and shift, FF)
     - +6.8 ps worst (func and shift, FF)
     - +4.6 ps worst (func and shift, FF)
     - +4.6 ps worst (func and shift, FF), the 2.0 path
     - met
   * - throughput
     - one codeword per 12 cycles
     - bench_codeword_cycles = 12 (sustained run)
     - 12
     - 12
     - 12
     - 12
     - met
   * - end-to-end latency
     - at most 480 cycles at CORES = 6, the same for every codeword
     - L = 358 at CORES = 3 on every codeword of every run (spread 0);
       L = 466 at CORES = 6 in the simulator (run 012)
     - L = 358, spread 0
     - L = 358, spread 0; L at CORES = 4, 5 and 6 of 394, 430 and 466 in the
       simulator, each within 480 - 36 (6 - CORES)
     - L = 466 on every codeword of every run (spread 0)
     - L = 466 on every codeword of every run (spread 0)
     - met
   * - crossbar to the farthest slot, core to RS buffer
     - at most 5 cycles, equal for every core
     - 5 and 5 cycles at every core (``make port-latency``)
     - 5 and 5 cycles at every core
     - 5 and 5 cycles at every core
     - 5 and 5 cycles at every one of the six cores; sign-off port skew 31.7 ps against 37.0
     - 5 and 5 cycles at every one of the six cores; sign-off port skew 31.7 ps
     - met
   * - SLVT share of cells
     - at most 25%
     - 0% of 132,700 cells
     - 0% of 125,831 cells
     - 0% of 99,598 cells
     - 0% of 163,758 cells
     - 0% of 163,831 cells
     - met
   * - idle power ratio
     - at most 15%
     - 3.34% (3.76 mW idle, 112.57 mW sustained, standard cells at TT on
       the final netlist with extracted parasitics)
     - 3.36% (3.77 mW idle, 112.07 mW sustained, on the layout program's
       power report)
     - 4.06% (3.35 mW idle, 82.67 mW sustained, on the layout program's power
       report)
     - 2.97% (4.83 mW idle, 162.37 mW sustained, on the layout program's power report)
     - 2.98% (4.84 mW idle, 162.39 mW sustained, on the layout program's power report)
     - met
   * - static IR drop per rail
     - at most 3%
     - VDD 2.77%, VSS 2.72% at the chip's bump plan
     - VDD 2.57%, VSS 2.72% at the chip's bump plan
     - VDD 2.55%, VSS 2.71% at the chip's bump plan; VDD 2.55%, VSS 2.47%
       with the feed points of 2.0 (run 032)
     - VDD 2.33%, VSS 2.54% at the chip's bump plan (release aim 2.85%)
     - VDD 2.33%, VSS 2.54% at the chip's bump plan
     - met
   * - outline
     - fixed at RTL freeze, aspect at most 1.6, 62% starting utilization
     - 95,794 um² die, 378.00 x 246.24 um core, aspect 1.54, 61.6%
     - unchanged
     - unchanged (57.5% for the 1.2 netlist in the frozen core)
     - 157,729.94 um² die, 378.00 x 408.24 um core, aspect 1.08, 61.9%, frozen at the 2.0 RTL freeze
       and a goal of the locked limits
     - that of 2.0, kept by the frozen check
     - met
   * - cells
     - about 85,000
     - 108,766 after synthesis
     - 108,766 after synthesis
     - 85,666 after synthesis (85,639 as the sign-off command counts them)
     - 140,209 after synthesis (RS units kept apart; 140,045 flat; 140,161 as the sign-off command
       counts them), as planned for CORES = 6 in the architecture (140,100), above the 85,000 of the
       specification (runs 025 and 027)
     - the 2.0 layout with 92 cells added and 19 removed (140,361 in the resynthesis of the patched RTL)
     - missed
   * - clock insertion delay (own check)
     - about 300 ps at SS
     - mean 404.4 ps (372.3 to 440.8)
     - mean 404.4 ps (371.8 to 434.6)
     - mean 386.7 ps (349.0 to 430.0)
     - mean 501.9 ps (457.9 to 543.4), against about 400 at CORES = 6
     - mean 501.9 ps (458.2 to 543.4), the 2.0 tree with four sinks added
     - missed
   * - skew inside a tile and between branches (own check)
     - at most 30 ps and 40 ps at SS
     - tiles 36.6, 43.1, 53.3 ps; between branches 42.0 ps
     - tiles 44.8, 29.1, 52.2 ps; between branches 34.8 ps
     - tiles 69.4, 67.8, 33.2 ps; between branches 67.5 ps
     - tiles 40.0, 28.5, 61.0, 36.1, 34.3, 38.2 ps; deinterleaver 16.3 ps; RS decoder 43.6 ps;
       between branches 58.1 ps
     - tiles 40.0, 28.5, 61.0, 36.1, 34.3, 37.8 ps; deinterleaver 16.3 ps; RS decoder 43.5 ps; between branches 58.0 ps
     - missed


Release aims
------------

The 1.1 release aims, against release 1.0, each from the same scripts on
both final layouts (runs 017 and 021):

.. list-table::
   :header-rows: 1

   * - figure
     - aim of 1.1
     - 1.0
     - 1.1
     - status
   * - hold buffers on scan chain links
     - at most 600
     - 6,428
     - 402
     - met
   * - hold buffers on data, macro and port paths
     - no more than 1.0
     - 3,864
     - 3,172
     - met
   * - hold buffers in all
     - at most 4,500
     - 10,292
     - 3,574
     - met
   * - setup at sign-off
     - at least +10 ps
     - +14.3 ps
     - +11.2 ps worst (func, SS, ``llr_valid`` to the deinterleaver), extracted parasitics
     - met
   * - placed standard cells, without taps and fill
     - none
     - 132,700
     - 125,831
     - -5.2%
   * - standard-cell area
     - none
     - 20,093 um²
     - 19,624 um²
     - -2.3%
   * - clock network cells
     - none
     - 3,046
     - 3,082
     - +36
   * - standard-cell power at TT, sustained and idle (the layout program's
       report, see ``tools/README.rst``)
     - idle at most 15%
     - 113.06 and 3.76 mW (clock 25.20 and 2.21 mW)
     - 112.07 and 3.77 mW (clock 25.68 and 2.22 mW)
     - met
   * - insertion at SS
     - about 300 ps
     - mean 404.4 ps
     - 404.4 ps
     - missed
   * - skew between branches at SS
     - at most 40 ps
     - 42.0 ps
     - 34.8 ps
     - met

The 1.2 release aims, against release 1.1, each from the same scripts on
both final layouts (runs 021 and 028; synthesis by unit in runs 024 and
025):

.. list-table::
   :header-rows: 1

   * - figure
     - aim of 1.2
     - 1.1
     - 1.2
     - status
   * - RS decoder after synthesis
     - at most 22,000 cells
     - 47,380
     - 44,038
     - missed (three attempts, run 025)
   * - decoder core after synthesis
     - at most 12,000 cells
     - 17,412
     - 10,828 at CORES = 3; about 14,500 at CORES = 4 to 6
     - met at CORES = 3
   * - setup at sign-off
     - at least +10 ps
     - +11.2 ps
     - +26.6 ps
     - met
   * - hold buffers
     - at most 4,500
     - 3,574
     - 2,915 (326 on chain links)
     - met
   * - placed standard cells, without taps and fill
     - none
     - 125,831
     - 99,598
     - -20.8%
   * - standard-cell area
     - none
     - 19,624 um²
     - 15,336 um²
     - -21.9%
   * - clock network cells
     - none
     - 3,082
     - 2,627
     - -455
   * - standard-cell power at TT, sustained and idle (the layout program's
       report, see ``tools/README.rst``)
     - idle at most 15%
     - 112.07 and 3.77 mW (clock 25.68 and 2.22 mW)
     - 82.67 and 3.35 mW (clock 20.87 and 2.07 mW)
     - met
   * - L at CORES = 6
     - at most 480
     - 466
     - 466 (``make latency-cores`` in the release run)
     - met

The 2.0 release aims at CORES = 6, against the first full pass, each from
the same scripts on both final layouts (runs 030 and 032; the attempts
between them in run 031):

.. list-table::
   :header-rows: 1

   * - figure
     - aim of 2.0
     - first pass (run 030)
     - 2.0 (run 032)
     - status
   * - static drop at sign-off
     - at most 2.85% on each rail
     - VDD 2.59%, VSS 3.37%
     - VDD 2.33%, VSS 2.54%
     - met
   * - setup at SS and hold at FF after the ECO stage, sign-off
     - at least +10 ps and +3 ps
     - +14.9 ps and +3.1 ps
     - +17.4 ps and +4.6 ps
     - met
   * - sign-off port skew
     - within the limit of 37.0 ps
     - 40.0 ps
     - 31.7 ps
     - met
   * - global route, router and deck markers
     - no overflow, 0 and 0
     - 0 edges, 0, 0
     - 0 edges, 0, 0
     - met
   * - hold buffers
     - about 5,000 at most
     - 3,638
     - 3,284
     - met
   * - insertion at SS
     - about 400 ps
     - mean 495.8 ps
     - mean 501.9 ps
     - missed
   * - skew inside a tile, the deinterleaver, the RS decoder
     - at most 30 ps
     - tiles 21.2 to 43.3, deinterleaver 69.6, RS decoder 45.3 ps
     - tiles 28.5 to 61.0, deinterleaver 16.3, RS decoder 43.6 ps
     - met in the deinterleaver and tile 1
   * - skew between branches
     - at most 40 ps
     - 63.8 ps
     - 58.1 ps
     - missed
   * - port registers from the mean at SS
     - within 30 ps
     - ``llr_`` -21.0 to +8.0, ``dec_`` -29.3 to -23.5 ps
     - ``llr_`` -21.8 to -10.3, ``dec_`` -25.1 to -16.8 ps
     - met
   * - banks early at FF
     - at least 45 ps
     - from +12.3 ps (deinterleaver)
     - tiles 1, 2, 4 and the RS decoder met; tiles 0, 3, 5 from 38.8 ps; deinterleaver from -2.2 ps
     - missed
   * - clock power at TT (sign-off)
     - none
     - 48.4 mW
     - 38.8 mW
     - -20%

The 2.1 ECO's own targets, on the release run's layout (run 033):

.. list-table::
   :header-rows: 1

   * - figure
     - aim of 2.1
     - 2.1 (run 033)
     - status
   * - cells added, hold buffers included
     - at most 200
     - 92 (4 flops, the select gate, a port buffer, 85 cone gates, one slew
       buffer, no hold buffer)
     - met
   * - 2.0 cells moved
     - 0
     - 0 (19 removed, listed in ``[frozen] except``)
     - met
   * - nets rerouted
     - at most 2,000
     - 245
     - met
   * - setup at SS and hold at FF, both modes, sign-off
     - at least +10 ps and +3 ps
     - +17.4 ps and +4.6 ps
     - met
   * - static drop at sign-off
     - at most 2.85% on each rail
     - VDD 2.33%, VSS 2.54%
     - met
   * - global route, router and deck markers
     - no overflow, 0 and 0
     - 0 edges, 0, 0
     - met
   * - ``SIGNOFF PASS`` of ``seedsnipe_fec_c6_bypass`` in one whole run
     - the release bar
     - 30 checks at ``5008c2d`` (at ``421fbae`` 29, with equiv undecided)
     - met
