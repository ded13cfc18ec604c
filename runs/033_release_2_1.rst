033 Release 2.1 (bypass correction ECO)
=======================================

Release 2.1 adds CONTROL[9] BYPASS_CORRECT to the CORES = 6 build as a
functional ECO on the final database of release 2.0 (run 032). The RTL,
model and bench changes are patches in ``eco/bypass_correct/``, and the
stage ``make functional-eco CORES=6`` edits the 2.0 database. The 2.0 RTL,
scripts and final DEFs are unchanged, and the CORES = 3 level stays at 2.0.
Layout, timing, power and drop figures rest on the abstract SRAM models and
are estimates.

The stage
---------

The patched RTL is synthesized with the 2.0 settings (140,361 cells against
140,209). ``flow/functional_eco_plan.py`` then compares three netlists: the
database's own, the 2.0 synthesized netlist whose gate names the database
keeps, and the patched one. It writes the edits as lists for
``flow/functional_eco.tcl``:

- the four new flops as scan flops, each beside the 2.0 flop of its clock
  branch whose leaf, scan enable and chain place it takes
  (``eco/bypass_correct/changes.txt``);
- the mask-select net: the patched netlist's AND2 with an input from
  bypass_taken is found as the one two-input gate common to the 80 dec_data
  cones, the database net of the same function as its other input is found
  by random simulation over the cones' registers (``u_rs.u_readout._1034_``,
  same polarity), and the three loads of that net that lead only to
  dec_data (two repair buffers and one gate) move to a new AND2;
- the fan-in cones of dec_uncorrectable, ev_corrected[4:0] and
  s_axi_rdata[9] and of the new flops, copied from the patched netlist back to
  registers, ports and the nets already mapped, reusing 24 database nets
  whose logic synthesis built alike in both netlists;
- the 19 gates of the old cones that are left without loads.

The stage locks every 2.0 cell, places the new cells at the centre of what
they connect to (a port's new buffer at its pin), joins them to their loads'
fence, legalizes, routes the touched nets incrementally and then repairs
with every 2.0 cell and net held by dont_touch, so only the new nets are
buffered or sized. The paths judged are those into the new and rewired
registers, the 80 dec_data registers and the changed scan inputs. The scan
chain map takes each new flop at its neighbour's place
(``flow/functional_eco_chains.py``).

What failed on the way
----------------------

- The first edit left the changed paths at -36.0 ps of setup at SS
  (valid_delay[2] to ev_corrected[0] through the copied result queue
  select). Repair at a 12 ps margin took them to +22.2 ps in one round.
- The stage counted the fill cells that it removes and places again as
  added and resized cells (251 and 90). Fill and decap are now left out of
  the figures, as the sign-off command's frozen check leaves them out.
- The chain map held the 2.0 flops' names with escaped brackets, so the
  first insertion did not find ``stamp_q[0]``.
- ``--only electrical`` of the sign-off command failed ``port_buffers``:
  the copied cones read s_axi_araddr[2] to [5] and s_axi_wdata[9] straight
  from the ports. The plan now reads a port through the database's input
  buffer, and gives s_axi_wdata[9], unread at 2.0, a buffer of its own at
  its pin.
- With the port buffers the readout's take path (read_pointer[1] to
  bypass_taken, through the copied start compare) ended at +12.7 ps at the
  12 ps margin, because repair can size only the new gates behind the locked
  2.0 ones. The stage's setup margin is 20 ps now, which gives +47.1 ps.
- The patched bench had 16 runs, and the design check allows 12. The four
  bypass tests are chained onto four short runs by ``+then`` (section Bypass
  correction of the verification document).
- A measurement of the changed paths with plain extraction read -1.3 ps of
  hold at FF into cfg_bypass_correct (s_axi_wdata[9] through its new buffer),
  where the stage, which extracts with ``-for_timing`` as the routed ECO
  stage does, reads +30.8 ps. ``flow/changed_paths.tcl`` extracts as the
  stage does; the sign-off command's slack check below decides.

[frozen] figures
----------------

From the sign-off command's frozen check on the release run's layout:

==================  =====  =========================================
figure              value  goal
==================  =====  =========================================
cells_added         92     at most 200 (4 flops, 1 AND2, 1 port
                           buffer, 85 cone gates, 1 slew repair
                           buffer, no hold buffer)
cells_removed       19     listed under ``[frozen] except``
cells_resized       0
cells_moved         0      0
nets_rerouted       250    at most 2,000
==================  =====  =========================================

Changed paths
-------------

``make functional-eco-changed-paths CORES=6`` on the 2.0 final database and
on the ECO's, extracted as the stage extracts (worst slack into each group
of registers, func mode):

====================  ===============  ===============
registers             2.0 setup, hold  2.1 setup, hold
====================  ===============  ===============
dec_data[79:0]        +148.1, +37.6    +99.5, +37.6
dec_uncorrectable     +222.6, +78.9    +125.3, +59.6
ev_corrected[4:0]     +137.9, +24.3    +54.2, +40.1
s_axi_rdata[9]        +319.5, +38.5    +139.9, +48.8
cfg_bypass_correct    new              +146.1, +31.7
bypass_stage          new              +312.4, +88.0
bypass_taken          new              +47.7, +27.8
bypass_flag           new              +127.9, +69.6
====================  ===============  ===============

Figures in ps, setup at SS and hold at FF. The path from the register block
to the readout (cfg_bypass_correct to bypass_stage, about 340 um) has
+312.4 ps.

Release run
-----------

``make functional-eco-signoff CORES=6 SIGNOFF_RECORD=--record`` from a clean
clone of ``421fbae`` in a folder beside the lock, with an empty build folder,
took 1 h 52 min (largest process 23.8 GiB, at least 21.9 GiB available
throughout). The clone built the 2.0 CORES = 6 layout again, with its final
DEF byte for byte that of run 032, and the ECO's final DEF byte for byte that
of the development build.

.. code-block:: none

   signoff run signoff/seedsnipe_fec_c6_bypass.toml -D build=build/c6 -j 4 --record --out build/c6/functional_eco/signoff/run
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 660 s
           note: placement: frozen.except allows 19 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  electrical   13 of 13 items passed, 1735 s
   PASS  slack        36 of 36 items passed, 1750 s
   PASS  bench        16 of 16 items passed, 1760 s
   ERROR equiv        5 of 6 items passed, 2298 s
           error registers: 27 of 31272 registers' next states are undecided: u_rs.u_chien.odd_q[58], u_rs.u_chien.omega_q[17], ...
   PASS  clocks       16 of 16 items passed, 3163 s
   PASS  ir           2 of 2 items passed, 3819 s
   PASS  mutants      3 of 3 items passed, 5150 s
   PASS  drc          3 of 3 items passed, 5908 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL seedsnipe_fec_c6_bypass (not signed off): 29 passed; failed: equiv; not applicable: antenna, levels, faults, record

The equiv check compared the final netlist with files.synth, which was the
resynthesis of the patched RTL. That synthesis had built the Chien search's
Omega registers differently from the 2.0 synthesis, which the 2.0 layout
keeps, and the check's solver left 27 of them undecided. The change touches
no logic of u_rs.u_chien. The fix (``5008c2d``) makes files.synth the
patched netlist: the 2.0 synthesized netlist with the same edits as the
database, written by ``functional_eco_plan.py --netlist-output``. The
resynthesis stays the source of the copied cones. The equivalence checker
proves the resynthesized netlist, the patched netlist and the final netlist
each equal to the patched RTL (about 45 s each).

On the release run's layout, with the configuration of ``5008c2d``:

.. code-block:: none

   signoff run signoff/seedsnipe_fec_c6_bypass.toml -D build=build/c6 --only equiv,size -j 4 --out build/c6/functional_eco/signoff/equiv
   PASS  size         2 of 2 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 104 s
   SIGNOFF PARTIAL seedsnipe_fec_c6_bypass (not signed off): 2 passed; not run: ...

The whole sign-off command then ran again with the configuration of
``5008c2d`` (``--record``) on the same build, which the clean clone had made.
Its layout is that of ``5008c2d`` as well: the fix changes none of the
stage's results (the final DEF of a build with the fixed plan is byte for
byte the same), and CI on ``c70d8c6`` built the same DEFs from a clean clone.
The run took 1 h 27 min (largest process 22.6 GiB, at least 5.9 GiB
available with CI running beside it).

.. code-block:: none

   signoff run signoff/seedsnipe_fec_c6_bypass.toml -D build=build/c6 -j 4 --record --out build/c6/functional_eco/signoff/run2
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 579 s
   PASS  slack        36 of 36 items passed, 1262 s
   PASS  bench        16 of 16 items passed, 1298 s
   PASS  equiv        6 of 6 items passed, 1498 s
   PASS  ir           2 of 2 items passed, 2102 s
   PASS  clocks       16 of 16 items passed, 2627 s
   PASS  mutants      3 of 3 items passed, 4372 s
   PASS  drc          3 of 3 items passed, 5249 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS seedsnipe_fec_c6_bypass: 30 passed; not applicable: antenna, levels, faults, record

Release 2.1 is this result: ``SIGNOFF PASS`` of the ECO configuration of
``5008c2d`` (tag ``v2.1``), with the lock check passing beside the lock. The
own checks below ran on the same build. The 2.0 levels take no file that
changes their layouts, benches or own checks, and CI's final DEFs are those
of run 032 byte for byte, so their 2.0 sign-off stands.

==========================  ===========================  ==========================
figure                      aim                          2.1 (2.0, run 032)
==========================  ===========================  ==========================
setup at SS                 at least +10 ps              +17.4 ps (+17.4)
hold at FF                  at least +3 ps               +4.6 ps (+4.6)
static drop                 at most 2.85% each rail      VDD 2.33%, VSS 2.54%
                                                         (2.33%, 2.54%)
port skew                   sign-off limit 37.0 ps       31.7 ps (31.7)
router and deck markers     0                            0 and 0 (0 and 0)
cells added                 at most 200                  92
2.0 cells moved             0                            0
nets rerouted               at most 2,000                245
placed cells, cell area     none                         163,831 and 25,767 um²
                                                         (163,758 and 25,758 um²)
power at TT                 none                         409.1 mW (409.1)
wire                        none                         2,019,910 um (2,016,938)
mutants                     85% and 70%                  28 of 30, 19 of 20
coverage                    90%                          99.7% lines, 99.3% branches
==========================  ===========================  ==========================

The worst setup and hold paths are those of 2.0, so the changed paths set
neither figure. The frozen check counts 245 nets rerouted on this layout
(250 on the first build of the stage).

Own checks
----------

On the release run's ECO build (the three checks that read the chain map
again after ``5008c2d``, since the run's target did not build the map):

======================  ===============================================================
check                   result
======================  ===============================================================
check-floorplan         PASS, 12 checks, keep-outs, pin sides and layers on the final DEF
check-chains            PASS, 16 chains of 2,059 to 2,061 flops and 369 on cfg_clk,
                        31,257 scan flops, 10 lockup latches
scan-shift              PASS, every chain flushed in 92 s; the copy with chain 7 broken fails
                        on chain 7 alone
xprop, xprop-bad        PASS in all 1,500 cycles; both bad copies rejected
slvt-share              PASS, 0.00% of 163,831 cells
port-latency            PASS, 5 and 5 cycles at every core
idle-power              PASS, 2.98% (4.84 mW idle, 162.39 mW sustained, standard cells)
targets-bad             every bad input rejected, the late buffer copy at CORES = 6 too
clock-tree              insertion mean 501.9 ps, 58.0 ps between branches, port
                        registers met, the 2.0 misses standing (no error)
power-sources-check     PASS, the feed points of 2.0
views-check             FAIL, the tool row: slow model +1.26 ps on s_axi_awaddr[11] and
                        +1.33 ps on [6] against 1.0 ps; fast model and abstract pass
latency-cores           PASS, 15 runs at CORES = 6 (L 466, bound 480, 12 cycles)
latency-cores-bad       every case rejected
======================  ===============================================================

The bench, mutant, coverage and gate-level figures are those of the second
sign-off run (gatesim 24 of 24 on the patched and the final netlist). The
mutants that survive are a crossbar gate enable, a clock gate's test pin and
the readout's busy term, all in 2.0 logic.

CI
--

CI gains the ECO lane: the bypass vectors against a new generation and the
ECO configuration's lock, design and bench checks beside the flows, and the
ECO stage, its flow check, the chain rules, early sign-off on its final DEF
and the proofs after the CORES = 6 flow.

- On a clean clone of ``5008c2d`` with an empty HOME, CI failed in the
  patched netlist's proof, which ended without an answer at its 600 s
  budget with the 2.0 synthesis stages as its guide. Every other step had
  passed (the ECO configuration's function checks in 195 s, early sign-off
  of the ECO in 294 s). With the stages of the patched RTL's synthesis
  (``c70d8c6``) the proof takes 40 s.
- On a clean clone of ``c70d8c6`` with an empty HOME, CI passed in 36 min
  2 s, with the whole sign-off command running beside it and CI's processes
  at a lower priority, so alone it takes less. The CORES = 6 lane took 24
  min 40 s for 2.0 and 11 min 3 s for the ECO after it, the ECO's function
  checks 2 min 58 s beside them, and the CORES = 3 lane 14 min 35 s. Both
  2.0 final DEFs were those of run 032 byte for byte, and the ECO's final
  DEF that of the release run.
