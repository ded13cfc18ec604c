014 Whole sign-off run on the final layout: SIGNOFF PASS
========================================================

The flow of ``a869639`` (RTL of ``23c696e``, CORES = 3, the layout changes of
run 013) was built from an empty build folder on a clean checkout by the CI
script (``.ci/run``), which also ran the function checks, early sign-off,
the own checks of the placed design and both proofs, and passed in 26
minutes. That build then took the place of the work tree's build folder, and
``make signoff`` ran there on the same commit: the views, the sign-off
command with every check (``-j 4 --record``), and the project's own checks on
the final database. The whole command took 69 minutes. Layout, timing and
power figures rest on the abstract SRAM models and are estimates.

Verdict
-------

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  placement    4 of 4 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 258 s
   PASS  crossings    4 of 4 items passed, 261 s
   PASS  lvs          7 of 7 items passed, 583 s
   PASS  grid         7 of 7 items passed, 1026 s
   PASS  electrical   13 of 13 items passed, 1177 s
   PASS  slack        36 of 36 items passed, 1183 s
   PASS  bench        15 of 15 items passed, 1650 s
   PASS  ir           2 of 2 items passed, 2178 s
   PASS  clocks       16 of 16 items passed, 2211 s
   PASS  coverage     6 of 6 items passed, 2500 s
   PASS  routing      6 of 6 items passed, 2626 s
   PASS  gatesim      22 of 22 items passed, 2729 s
   PASS  drc          3 of 3 items passed, 4028 s
   PASS  mutants      3 of 3 items passed, 4153 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS seedsnipe_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines of design, rtl, macros, power, corners, parasitics, sdc,
constrained and exceptions (all PASS) are left out above. The figures are in
``runs/signoff.csv``.

================================  =================  =================
item                              run 010            run 014
================================  =================  =================
setup slack, worst (func, SS)     +12.9 ps           +14.3 ps
hold slack, worst (func, FF)      +9.6 ps            +4.3 ps
pins over the slew limit          203                0 (worst 0.269 ns)
clock pin slew at TT              --                 34.4 ps (limit 60)
port register skew, core_clk SS   --                 19.2 ps (limit 37.0)
static drop VDD                   4.04%              2.77%
static drop VSS                   within 3%          2.72%
deck markers beyond stock rules   1 (V0.M1.AUX.3)    0
total power, TT, sustained        252.27 mW          254.53 mW
mutants caught, all / control     --                 26 of 30 / 15 of 20
================================  =================  =================

The worst drop on VDD moved from the odd RS buffer to a cluster of input
buffers of the deinterleaver on the West edge (``rebuffer10873`` at
(28.7, 140.7) um), where 9 cell pins lie over 2.7%. VSS peaks at the odd RS
buffer (375.7, 20.6) um. Both rails meet the 3% limit and miss the 2.7% that
closure aimed at, by 0.07 and 0.02 points. The maps were
``doc/images/ir_vdd.png`` and ``doc/images/ir_vss.png`` (``make ir-map``),
which now hold those of run 021.

The mutant check's survivors are 0, 4, 13, 25, 92, 96, 103, 110 and 111,
those of run 011 without 106, which the slipidle case now catches.

Worst paths
-----------

Ten worst setup paths at SS and hold paths at FF of each mode, from the
flow's report of the ECO stage on extracted parasitics
(``build/eco/reports/MODE/worst_*``), which is the final layout before fill.
The sign-off run's own timing found the worst setup path to be the lane
update of core 2 at +14.3 ps and the worst hold at +4.3 ps, on the path
that heads the hold list below.

.. code-block:: none

   func, setup, SS (ps)
     6.8  llr_data[51] -> u_deinterleaver.in_data[50]
     8.3  llr_valid -> u_deinterleaver.in_data[120]
     8.5  llr_valid -> u_deinterleaver.in_data[135]
     8.5  llr_valid -> u_deinterleaver.in_data[55]
     9.1  llr_valid -> u_deinterleaver.in_data[88]
     9.5  llr_valid -> u_deinterleaver.in_data[45]
     9.8  llr_valid -> u_deinterleaver.in_data[95]
    10.0  llr_valid -> u_deinterleaver.in_data[175]
    10.1  gen_core[2].u_core.gen_path[2].u_lane.rotated[8] -> ...u_lane.updated[0]
    10.1  llr_valid -> u_deinterleaver.in_data[174]

   func and shift, hold, FF (ps)
     5.5  u_crossbar.deal3_bus[0][250] -> gen_core[0].u_core.u_control.region_state[36]
     8.1  u_crossbar.collect1_bus[115] -> gen_core[1].u_core.u_control.region_state[36]
     8.1  u_crossbar.deal3_bus[0][250] -> gen_core[0].u_core.u_control.region_state[20]
     8.4  u_crossbar.deal3_bus[0][250] -> gen_core[0].u_core.u_control.region_state[4]
     9.9  u_crossbar.collect1_bus[119] -> gen_core[1].u_core.u_control.cr_anchor[8]
     9.9  u_rs.u_corrections.gen_list[1].gen_entry[9].position[0] -> u_rs.u_corrections.lanes_q[48]
    10.3  gen_core[2].u_core.u_control.tree_word[0] -> gen_core[2].u_core.u_control.tree_word[5]
    10.3  u_marker.syndrome_sum[19] -> u_marker.syndrome_hold[19]
    10.4  gen_core[0].u_core.u_min_tree.gen_row[4].run_idx[0] -> ...u_min_tree.record[10]
    10.4  gen_core[2].u_core.gen_path[0].u_lane.lane_read[100] -> ...u_lane.added[135]

   shift, setup, SS (ps)
  2434.7  s_axi_araddr[2] -> u_registers.s_axi_rdata[8]
  2440.0  s_axi_araddr[2] -> u_registers.s_axi_rdata[5]
  2465.2  s_axi_awaddr[11] -> u_registers.gen_counter[1].u_counter.count[30]
  (seven more AXI input paths to 2470.8)

Setup is set by the LLR inputs into the deinterleaver's input register,
whose 260 ps budget counts from the mean register arrival while the input
stage registers are clocked 7.5 to 15.3 ps early, and by the lane update of
the decoder cores. Hold at FF is set by crossbar registers that feed the
core controls across the spine. In shift mode the data pins keep their hold
checks, so the hold list is that of func mode, and setup has over 2.4 ns.

Own checks on the same database
-------------------------------

=============================  ===========================================================  ======
check                          result                                                       status
=============================  ===========================================================  ======
floorplan and scan targets     11 checks; 16 chains of 1,467 or 1,468 and 368 flops         pass
scan shift, final database     all 16 chains flushed, 0 errors                              pass
four-state reset check         control outputs and clock enables known in 1,500 cycles      pass
SLVT share                     0.00% of 132,700 cells                                       pass
port latencies                 5 and 5 cycles at every core                                 pass
idle power ratio               3.34% (3.76 mW idle, 112.57 mW sustained)                    pass
bump feed points               equal to ``signoff/seedsnipe_fec.sources.toml``              pass
clock tree report              table below                                                  misses
=============================  ===========================================================  ======

Each check also failed on its bad inputs, as it must. The idle power ratio
is the standard-cell power at TT with the extracted parasitics of the slow
corner's SPEF (the rules have one model, so both SPEF files hold the same
wires) and the bench's idle and sustained windows. The clock tree takes
25.20 mW of the sustained 112.57 mW and 2.21 of the idle 3.76 mW. The macros
(109.27 mW sustained, 5.60 mW idle on the abstract models) are left out of
the ratio.

Clock tree against the clock plan (``make clock-tree``):

.. code-block:: none

   insertion core_clk            SS  about 300        min 372.3 mean 404.4 max 440.8   missed
   insertion cfg_clk             SS  about 300        min 404.9 mean 406.7 max 407.8   missed
   skew in tile 0 / 1 / 2        SS  at most 30       36.6 / 43.1 / 53.3               missed
   skew in deinterleaver         SS  at most 30       51.6                             missed
   skew in crossbar              SS  at most 30       30.4                             missed
   skew in marker, RS, registers SS  at most 30       8.8, 28.2, 13.5                  met
   skew between branches         SS  at most 40       42.0                             missed
   port registers, all groups    SS  within 30        -15.3 to +1.2                    met
   bank clock early              FF  at least 45      +5.3 (deinterleaver) to +73.1    missed
   hold buffers                  -   counted          10,292, 271 at macro inputs

The attempts on the insertion delay, the skew and the bank offsets are in
run 015.

Not run or not judged
---------------------

- rebuilt, levels, faults and frozen had nothing to judge, and record wrote
  the figures without comparing them. The pin order has been committed as a
  view since, so the next whole run compares it.
- The deck ran on 203 of the 1,014 windows of the die, drawn by the
  command; 126,128 markers lie in 14 rules that stock blocks also break.
- The equivalence of the RTL and the final netlist rests on random cycles
  for 226 of 74,186 compare points (the check's note). CI's proofs ran in
  full.
- No capture cycle or test pattern was simulated.
