021 Release 1.1: ECO setup margin and sign-off from a clean checkout of a486ba4
===============================================================================

The candidate of run 020 met every sign-off bar but left +3.3 ps of setup
against the +10 ps that release 1.1 aims at. This run sets the ECO stage's
setup margin from that gap, rebuilds the release from a clean checkout and
gives the figures of release 1.1 against release 1.0. Figures rest on the
abstract SRAM models and are estimates.

ECO setup margin
----------------

The worst setup path of the candidate is ``llr_valid`` into
``u_deinterleaver.in_data[155]`` at SS in func mode. The ECO stage had
repaired setup with a margin of 5 ps and ended at +5.1 ps, and the sign-off
command read +3.3 ps on the same path, 1.8 ps less. The ECO stage alone was
run again on the routed database of the candidate's flow (build f of run
018) with a margin of 12 ps, the aim and that gap with a picosecond to spare:

==========================  ==============  ==============
ECO stage, margin           5 ps (run 020)  12 ps
==========================  ==============  ==============
flow, setup SS, round 2     +5.1 ps         +12.8 ps
flow, hold FF, round 2      +9.9 ps         +9.9 ps
hold buffers of the stage   943             943
cells resized for setup     --              3 (final row of the last repair)
sign-off timing, setup SS   +3.3 ps         +11.2 ps
sign-off timing, hold FF    +9.3 ps         +9.3 ps
==========================  ==============  ==============

The sign-off figure of the second column came from ``signoff run --only
timing`` on that database, with an output folder of its own. The margin
went into ``flow/eco.tcl`` at ``a486ba4``. The hold paths and the LLR input
paths did not trade against each other: the setup repair resized three
cells for the two endpoints under the margin, and the
hold repair of the same rounds inserted the same 943 buffers.

A build with the clock tree stage's hold margin at 11 ps, the 99th
percentile that the candidate's tree gives (run 020), inserted 2,701 hold
buffers at that stage against 2,596 and left two gcell edges over capacity
at global routing (one in the RS strip, one at the deinterleaver's West
channel), so the flow stopped there. The margin stays at 9 ps.

Sign-off from a clean checkout
------------------------------

``a486ba4`` was cloned into a folder of its own with an empty build folder,
and ``make signoff SIGNOFF_RECORD=--record`` ran there once. The final DEF
is byte for byte that of the ECO run above.

.. code-block:: none

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  grid         7 of 7 items passed, 139 s
   PASS  crossings    4 of 4 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  lvs          7 of 7 items passed, 500 s
   PASS  placement    4 of 4 items passed, 590 s
   PASS  electrical   13 of 13 items passed, 1634 s
   PASS  parasitics   3 of 3 items passed, 1639 s
   PASS  slack        36 of 36 items passed, 1644 s
   PASS  corners      11 of 11 items passed, 1644 s
   PASS  coverage     6 of 6 items passed, 2020 s
   PASS  power        4 of 4 items passed, 2260 s
   PASS  macros       11 of 11 items passed, 2311 s
   PASS  ir           2 of 2 items passed, 2570 s
   PASS  exceptions   3 of 3 items passed, 2780 s
   PASS  constrained  19 of 19 items passed, 2781 s
   PASS  clocks       16 of 16 items passed, 2781 s
   PASS  sdc          21 of 21 items passed, 2782 s
   PASS  bench        15 of 15 items passed, 2883 s
   PASS  routing      6 of 6 items passed, 3005 s
   PASS  gatesim      22 of 22 items passed, 3186 s
   PASS  rtl          7 of 7 items passed, 3437 s
   PASS  drc          3 of 3 items passed, 4687 s
   PASS  mutants      3 of 3 items passed, 4772 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS seedsnipe_fec: 29 passed; not applicable: frozen, antenna, levels, faults, record

The whole run took 91 minutes, of which the sign-off command's last check
ended at 4,772 s. Figures of the sign-off command: setup +11.2 ps (func, SS,
``llr_valid`` to ``u_deinterleaver.in_data[155]``), hold +9.3 ps (FF), cell
area 19,624 um², power 253.54 mW, static drop VDD 2.57% and VSS 2.72%, wire
1.465e6 um, 103,676 timed endpoints, worst slew 0.266 ns at SS, clock pin
slew 33.8 ps at TT, port register skew 23.6 ps at SS against 37.0, and the
108,766 cells of synthesis. ``runs/signoff.csv`` holds the figures of this
run, and the rebuilt pin order equals ``views/pin_order.txt``, which did not
change. The layout picture and the drop maps in ``doc/images`` are those of
this run.

Every own check passed and failed on its bad inputs: the floorplan and scan
targets (11 checks on the placed design; on the final one 16 chains of 1,467
or 1,468 flops and chain 15 of 368, 7 lockup latches on the map, 7 links
across root branches), the scan shift through every chain of the final
database (the broken copy failed on chain 7 alone), the four-state reset
check, SLVT share 0.00%, port latencies of 5 and 5 cycles, the idle power
ratio, the bump feed points, the clock tree table, and the view checks: LEF
pins equal, the slow model within 0.93 ps on checks and 1.20 ps on delays of
flat timing, the fast one within 0.48 and 0.67 ps (tolerances 1 and 3 ps).
``make signoff`` ended with 0.

CI (``.ci/run`` with an empty environment and HOME) on another clean
checkout of ``a486ba4`` passed in 25 minutes, the flow checks with the four
pending rows of the routed stage's hold among them.

Before and after
----------------

Release 1.0 is run 016 on ``0bd53f5`` (with the hold account of run 017),
release 1.1 is this run on ``a486ba4``. Standard-cell power is that of the
idle power check at TT on the final netlist with the slow SPEF of the views,
both releases on the same power report of the layout program (1.0 from the
comparison in ``tools/README.rst``). Clock figures come from ``make
clock-tree`` at SS.

==============================================  ==========================  ==========================
figure                                          release 1.0 (runs 014-017)  release 1.1 (run 021)
==============================================  ==========================  ==========================
placed standard cells, without taps and fill    132,700                     125,831 (-5.2%)
standard-cell area (sign-off)                   20,093 um²                  19,624 um² (-2.3%)
hold buffers                                    10,292                      3,574 (-65%)
clock network cells                             3,046                       3,082
clock tree power, sustained / idle              25.20 / 2.21 mW             25.68 / 2.22 mW
standard-cell power, sustained / idle           113.06 / 3.76 mW            112.07 / 3.77 mW
idle power ratio                                3.32%                       3.36%
sign-off power (cells and macros)               254.53 mW                   253.54 mW
insertion core_clk, SS                          372.3 to 440.8, mean 404.4  371.8 to 434.6, mean 404.4
skew tiles 0 / 1 / 2, SS (at most 30)           36.6 / 43.1 / 53.3 ps       44.8 / 29.1 / 52.2 ps
skew deinterleaver / crossbar (at most 30)      51.6 / 30.4 ps              49.3 / 34.5 ps
skew marker / RS / registers (at most 30)       28.2 ps at most             8.7 / 22.5 / 15.9 ps
skew between branches (at most 40)              42.0 ps                     34.8 ps
deinterleaver banks early, FF (at least 45)     +5.3 to +45.2 ps            -23.5 to +44.1 ps
setup, sign-off                                 +14.3 ps                    +11.2 ps
hold, sign-off                                  +4.3 ps                     +9.3 ps
static drop VDD / VSS                           2.77% / 2.72%               2.57% / 2.72%
==============================================  ==========================  ==========================

The clock tree power of 1.1 is 0.48 mW higher and the idle ratio 0.04
points: the tree has 36 more cells, among them the buffers that feed the
bank taps (run 018), and the chain order does not touch the tree. The
sign-off power check splits the change the same way: combinational power
44.93 to 43.36 mW, sequential 41.32 to 41.44 mW and clock 24.85 to 25.31 mW,
so the 6,718 hold buffers fewer gain about 1.6 mW and the whole block about
1 mW. The 1.0 power figures are those of the layout program's
report on the 1.0 final netlist with the same activity files
(``tools/README.rst``); its idle figure was 3.76 mW on either report.

Hold buffers of release 1.1
---------------------------

``make hold-buffers clock-arrival HOLD_BUILD=<release build>`` (about 80 s).

=============  =====  =======  ===========================
stage          mode   buffers  hold slack left, p10 / p50
=============  =====  =======  ===========================
clock tree     func   2,596    19.5 / 30.6 ps
global route   func   35       25.7 / 45.1 ps
ECO round 1    func   887      23.9 / 30.8 ps
ECO round 1    shift  56       26.3 / 30.9 ps
total                 3,574    20.0 / 30.7 ps
=============  =====  =======  ===========================

The 35 of global routing come from within its setup repair, which buffers
nets. Release 1.0 inserted 5,852, 2,428 and 2,012 at the same stages.

==============================================  =======  =========  ===========
endpoint                                        buffers  endpoints  1.0 buffers
==============================================  =======  =========  ===========
chain link, same branch, other leaf             393      363        2,569
chain link, from a scan input port              9        4          9
chain link, across root branches                0        0          3,850
data input, port ``llr_data`` to deinterleaver  812      240        1,247
data input, deinterleaver to crossbar           460      256        273
data input, crossbar to crossbar                345      194        407
data input, other pairs                         1,052    609        1,442
macro input, deinterleaver banks                404      191        73
macro input, tile banks                         85       82         422
output port                                     14       14         0
total                                           3,574    1,953      10,292
==============================================  =======  =========  ===========

Chain links hold 402 buffers (aim at most 600) and the data inputs, macro
inputs and ports 3,172 (aim no more than 1.0's 3,864), so 3,574 in all
(aim at most 4,500). Of the 22,387 chain links, 20,036 stay within one leaf
net and carry no buffer, and the 7 that cross root branches pass a lockup
latch and carry none. The deinterleaver banks take 404 buffers against 73,
since their taps behind a BUFx4f no longer clock them early (run 018), and
91 of the macro input buffers sit where the bank is clocked before its
launching register. The LLR input paths carry 825 buffers (812 on
``llr_data``, 8 on ``llr_valid``, 5 on ``llr_start``); in 1.0 ``llr_data``
alone carried 1,247.

=============  ==  ====  =====  =====  =====  ====  =====
skew ps        <0  0-10  10-20  20-30  30-50  >=50  all
=============  ==  ====  =====  =====  =====  ====  =====
chain link     0   132   204    55     11     0     402
data input     0   11    695    770    1,193  0     2,669
macro input    91  4     1      5      0      388   489
output port    0   0     0      0      14     0     14
all            91  147   900    830    1,218  388   3,574
=============  ==  ====  =====  =====  =====  ====  =====

Skew is capture less launch clock arrival at FF on extracted parasitics,
with the reconvergence credit, on the worst hold path through each buffer.

Clock arrival error, measured again
-----------------------------------

The tree holds 3,082 clock network cells (1.0: 3,046). On the 1,703 hold
paths through buffers with a register launch, at FF:

========================  ===================  ==================
stage view                hold slack too good  clock skew short
                          p95 / p99 ps         p99 ps
========================  ===================  ==================
clock tree (placement)    5.6 / 10.9           7.4
global routing            11.0 / 14.2          12.4
========================  ===================  ==================

Against build c of run 018 (8.2 and 19.8 ps at the 99th percentile), the
placement estimate is 2.7 ps worse and the global route estimate 5.6 ps
better. The clock tree stage's margin of 9 ps is below the new 10.9 ps, and
the build with 11 ps above did not route, so the paths that the stage
leaves short are repaired by the ECO stage on extraction. Global routing
still repairs no hold.

Not run
-------

- The checks that had nothing to judge (frozen, antenna, levels, faults).
- The deck sampled 203 of the 1,014 windows.
- The flow with a margin of 11 ps at the clock tree stage was not taken
  beyond global routing.
