030 CORES = 6 floorplan, RTL freeze and first full pass
=======================================================

Run 029 showed that a whole sign-off at CORES = 6 fits the machine, so the
planned CORES = 6 was given a floorplan of its own, its RTL was frozen, and
the frozen flow was taken through one whole sign-off run with the project's
own checks. Every flow run below is ``make ... CORES=6`` on the committed
scripts, judged at placement and global route. The figures rest on the
abstract SRAM models and are estimates.

Floorplan steps
---------------

The trial placed with -48.3 ps (run 027). Each step below was one run of
the floorplan and placement, read in the worst paths, the congestion report
and the layout picture before the next:

=====================================================  ==========  =============  ===========================
step                                                   placed WNS  global route   cause seen, and next step
=====================================================  ==========  =============  ===========================
West channel 15 um, East column 53 um, RS units        -72.9 ps    not run        1,663 swapped scan flops of
fenced (input, search, output)                                                    the fences lay in core 2's
                                                                                  tile: the scan swap makes new
                                                                                  instances outside the groups
the scan swap keeps each flop in its fence             -7.5 ps     9 edges over   horizontal overflow at the
                                                                                  channel mouths of cores 0
                                                                                  and 3 and in the search block
upper row dropped 0.144 um (M6 via slivers, below),    -7.5 ps     3 edges        the same mouths
spine 20 um floor, fences at 50% density
spine held to 40% by a partial blockage (global        0.0 ps      1 edge         core 0 lanes in the free
placement only)                                                                   North-West slots, crossing
                                                                                  the bank column
rows of the North-West slots cut                       -37.2 ps    0              routed: +14.7 ps setup and
                                                                                  +5.1 ps hold after the ECO
buffer's top edge in the via rule (drop 0.336 um)      -26.8 ps    1 edge         a pin edge of a West bank
West channel held to 40% too                           0.0 ps      1 edge         core 3 lanes in the free
                                                                                  South-West slots
register block fenced into the South-West slots        -295.9 ps   1 edge         not kept: the reset fanout
                                                                                  and the RS decoder fell apart
South-West rows cut except a 20 um register strip      0.0 ps      0              kept
=====================================================  ==========  =============  ===========================

Two attempts on the way were not kept: a hard blockage over the North-West
slots (the legalizer refused the taps under it, DPL-0033), and a soft one
(placed setup -382.8 ps on the reset fanout). A fence for the deinterleaver
in the West channel crowded its output registers against the spine (60
edges over capacity).

The power grid of the trial left 36 M5 to M6 VSS vias out, along the lower
edge of slot 2 in the upper tiles, where an M6 strap crosses the bank edge
with 36 nm outside it. The upper row now drops by M4 track steps until no
strap crosses a bank edge, or the even buffer's top edge, with less than
0.15 um outside. At the frozen outline that is 0.336 um, and the grid
generator leaves no via out (``3_pdn.log``).

RTL freeze
----------

No RTL change was needed: placement meets at SS, so the RTL of ``e4978e7``
(that of release 1.2 with the FEC_CORES define) is the freeze RTL at
CORES = 6. Its netlist, synthesized with the RS decoder's units kept apart
(140,209 cells), gives the outline at 62%, which ``8de65a0`` froze as the
CORES = 6 make variables with the pin order ``views/pin_order_c6.txt``:

========================  ======================================
figure                    value
========================  ======================================
core                      378.00 x 408.24 um
die                       382.32 x 412.56 um, 157,729.94 um²
core margin               2.16 um
starting utilization      61.9% (23,433.5 um² of cells after
                          scan, 72,142.4 um² of macros)
aspect                    1.08
========================  ======================================

The frozen flow gives the same placement, routes and pin order as the
derived one, and its final DEF is the same at 6 threads (CI's count for
CORES = 6) as at 8.

Flow at the freeze
------------------

.. code-block:: none

   place  func   wns max 0.0     tns max 0.0     worst hold +17.1
   global route  gcell edges over capacity: 0
   route  func   slow setup_wns 2.4   hold_wns 18.0   fast hold_wns -5.4
   eco    func   slow setup_wns 14.9  hold_wns 24.5   fast hold_wns 5.9
   eco    shift  slow setup_wns 2198.8  fast hold_wns 5.9
   router DRC violations: 0

The hold miss after detailed routing is the one the ECO stage repairs at
CORES = 3 too, and stands in ``signoff/pending`` with both figures.

The layout picture of the frozen pass is ``doc/images/cores6_layout.png``
(``flow/picture.py`` on the final DEF).

Own checks at CORES = 6
-----------------------

``make -k own-checks CORES=6`` on the final database of the pass, and the
hold buffer account and clock report beside it:

==========================  ===============================================  ========
check                       result                                           status
==========================  ===============================================  ========
floorplan                   12 of 12, outline frozen, 61.9% start            pass
chains (routed)             16 chains, 15 of 2,059 flops and chain 15 of     pass
                            368 on cfg_clk, 10 lockup latches
scan shift                  every chain flushed, 0 errors (82 s)             pass
four-state reset            control outputs known in all 1,500 cycles        pass
SLVT share                  0.00%                                            pass
port latency                deal 5 and collect 5 cycles at each of the six   pass
                            cores
idle power ratio            3.09% (5.34 mW idle, 172.72 mW sustained, TT)    pass
latency-cores               44 runs at CORES = 3 to 6, L = 466 at 6          pass
views check, LEF pins       every pin equal to the DEF                       pass
views check, fast model     every arc within 0.72 ps                         pass
views check, slow model     three AXI setup arcs 1.12 to 1.42 ps over flat   fail
                            timing (tolerance 1.0 ps)
power sources               the committed feed points equal the final DEF's  pass
hold buffers                3,638 (849 on chain links, 2,296 on data         aim met
                            inputs), against about 5,000
==========================  ===============================================  ========

The idle power check first failed at CORES = 6, because it ran the
CORES = 3 bench on the CORES = 6 netlist (``run sustained did not pass``).
It now takes the bench, its module and its vectors as options, and the
Makefile gives the locked CORES = 6 bench and ``tests/cases/cores6`` at
that count. The slow model's misses are those of run 028 at CORES = 3: the
model writer leaves ports that it swept before at its last slew point, so
the model is pessimistic by up to 1.42 ps on AXI setup arcs. The row
``views_check_liberty_slow`` of ``signoff/pending`` gives both figures.

The clock tree misses the CORES = 6 aims, as the tree builder builds it from
the root gates at the spine's centre with the trunk up core 4's channel:

.. code-block:: none

   insertion core_clk               SS     about 400, mean 360 to 440   min 459.4 mean 495.8 max 544.5   missed
   skew in tile 0 .. tile 5         SS     at most 30                   21.2 22.0 42.0 33.4 32.9 43.3    4 missed
   skew in deinterleaver            SS     at most 30                   69.6                             missed
   skew in RS decoder               SS     at most 30                   45.3                             missed
   skew between branches            SS     at most 40                   63.8                             missed
   llr_*, dec_*, s_axi_* registers  SS     within 30 of the mean        -29.3 to +8.0                    met
   bank clock early, FF             at least 45                         tiles 0 to 3 from 34.3, deinterleaver 12.3   missed

Timing is met with the tree as built, and no sign-off limit covers these
aims. Stages between regions were not held to 490 ps in the RTL (RB-3),
because no RTL change was needed: placed setup meets, and the routed and
repaired design has +14.9 ps.

CI
--

``.ci/run`` on a clean checkout of ``997c738`` with an empty HOME passed in
31 min 45 s (own checks of this pass ran beside it for its last eleven
minutes). The two levels ran side by side:

=============================  ==========  ==========
step                           CORES = 3   CORES = 6
=============================  ==========  ==========
function checks                652 s       182 s
flow to the final views        215 s       354 s
flow and floorplan checks      41 s        78 s
early sign-off                 221 s       312 s
own simulations                71 s        --
equivalence proofs             523 s       890 s
all                            1,100 s     1,879 s
=============================  ==========  ==========

The CORES = 6 changed-gate proof found its difference in 779 s, against a
budget of 900 s, so the budget is now 1,500 s. CI's CORES = 6 final DEF is
the same as this pass's, and its CORES = 3 final DEF the same as release
1.2's. An earlier CI run on ``1ff50c4`` failed: the CORES = 3 make exported
its frozen outline, and the CORES = 6 sub-make took it from the environment
(``core 378.00 x 246.24 um is smaller than the bank plan's``). The outline
variables are plain assignments since ``997c738``. CI on a clean checkout of
``a871623``, with nothing else running, passed in 27 min 49 s: 1,650 s for
the CORES = 6 steps and 888 s for the CORES = 3 steps.

Whole sign-off of the pass
--------------------------

``make signoff-command CORES=6 SIGNOFF_RECORD=--record`` on the frozen pass,
memory sampled as in run 029:

.. code-block:: none

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 1735 s
   PASS  slack        36 of 36 items passed, 1739 s
   FAIL  ir           1 of 2 items passed, 2656 s
           fail drop/VSS: 3.3703 % (at most 3), 23.6 mV at clkbuf_leaf_102__0388_ (330.21, 326.16)
   FAIL  clocks       15 of 16 items passed, 3041 s
           fail port_skew/func/SS/core_clk: 0.040033 ns (at most 0.037035), u_deinterleaver.framing_error$_SDFF_PP0_/CLK at 0.5029, mean 0.4629; 1 of 354 port registers over
   PASS  mutants      3 of 3 items passed, 4456 s
   PASS  drc          3 of 3 items passed, 5399 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL seedsnipe_fec_c6 (not signed off): 27 passed; failed: ir, clocks
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:30:04

The run took 1 h 30 min at four jobs, with 18.7 GB in its largest process
and at least 13.8 GB of memory free. Both misses stand in
``signoff/pending``, where the run of the lock and clocks checks then reads
them as open.

========================  =====================  ==========================
figure                    trial (run 029)        first pass (this run)
========================  =====================  ==========================
setup at SS               +7.2 ps                +14.9 ps
hold at FF                +7.5 ps                +3.1 ps
static drop VDD, VSS      3.34%, 3.81%           2.59%, 3.37%
port skew                 within 37.0 ps         40.0 ps (one register)
placed cells              166,946                164,095
cell area                 26,204 um²             26,500 um²
die                       158,677 um²            157,729.94 um²
wire                      1,963,243 um           2,036,903 um
power (estimate)          405.2 mW               419.5 mW
mutants                   27 of 30, 19 of 20     28 of 30, 19 of 20
lines, branches           99.7%, 99.3%           99.7%, 99.3%
router and deck markers   0, 0                   0, 0
========================  =====================  ==========================

The drop maps are ``doc/images/ir_vdd_c6.png`` and
``doc/images/ir_vss_c6.png`` (``flow/ir_map.py``). On VSS the drop peaks
along the West edge of the East column, in the 5 um strip between the
tiles of cores 2 and 5 and the RS decoder's fences: the leaf buffers of the
decoder's gated clock (``_0388_``, 467 of them, mostly BUFx12f), the scan_en
buffers and repair buffers join no fence and stand there. Two trials, in
builds of their own and not kept:

- Every buffer or inverter whose loads all lie in one fence joins that fence
  before each legalization. Placed setup fell to -315.8 ps, and one gcell
  edge overflowed in the search block.
- Inclusive fences in place of exclusive ones: placed setup -103.4 ps (a
  crossbar path into a deinterleaver bank), routed +21.6 ps, and VSS drop
  3.60% at the same strip.

The port skew miss is the deinterleaver's gated branch, about 50 ps after
the trunk, which the clock report shows as 69.6 ps of skew in the unit.

The mutant check now leaves only the three survivors of release 1.2: the
clip case kills the min tree's survivor of run 029.
