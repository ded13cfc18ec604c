035 Release 2.2 (one capture of cfg_rst_n)
==========================================

Release 2.2 mends the AXI port's reset entry on both channels in ``rtl/``
(design review RE-1), lays both levels out again and runs the functional ECO
of release 2.1 on the new CORES = 6 layout. Both released levels come from
one run of ``make release`` from a clean clone of the release commit.
Layout, timing, power and drop figures rest on the abstract SRAM models and
are estimates.

The fault and the mend
----------------------

The layouts of run 034 loaded the write ready low at F + 1 from a second
capture of the pin, u_cfg_rst_core_sync on core_clk, while cfg_rst came from
u_cfg_rst_sync on cfg_clk. Two faults remained. s_axi_arready was loaded at
F + 1 from logic that does not see the reset, so a read whose arvalid rose
after F + 1 closed at F + 2, where cfg_rst clears s_axi_rvalid, and was never
answered. And the write mend held only while the core_clk capture took the
pin no later than the cfg_clk one, which nothing ensured: with the pin
reaching u_cfg_rst_core_sync 10 ps after u_cfg_rst_sync and falling 1 ps
before edge F, u_cfg_rst_sync takes it at F, u_cfg_rst_core_sync one edge
later, and a write closes at F + 2 with cfg_rst asserted.

The pin now has one synchronizer, u_cfg_rst_core_sync. cfg_rst is the
cfg_clk register cfg_rst_q of its output cfg_rst_early, so it follows
cfg_rst_early by exactly one cfg_clk edge, and cfg_rst_early clears the next
state of the write ready and of s_axi_arready. All three readies load low at
F + 1, the last handshake on either channel closes at F + 1 and is answered,
and a delay of the pin only moves F. u_cfg_rst_sync is gone, chain 15 holds
cfg_rst_q in its place (367 flops), and ``constraints/func.sdc`` bounds the
pin by 740.7 ps into the core_clk synchronizer only.

The lock holds a new version of both top-level testbenches, which want every
AXI ready low at the sample of F + 2. Copied into ``tb/`` unchanged, they pass
on the new RTL at CORES = 3 (15 of 15 bench items) and, with the bypass
patches, at CORES = 6 (16 of 16); the patches apply without offset.

Tests
-----

``tests/units/tb_cfg_reset_entry.sv`` judges both channels in full, in two
cases of 240 cfg resets each: the pin at the synchronizer, and the pin
reaching the synchronizer's first stage 10 ps late. Both pass on ``rtl/``:

.. code-block:: none

   SUMMARY pin delay 10 ps, handshakes in the cfg reset: 0 writes, 0 reads
   SUMMARY pin delay 10 ps, handshakes with cfg_rst asserted: 0 writes, 0 reads
   SUMMARY pin delay 10 ps, handshakes without a response: 0 writes, 0 reads
   ok   reset entry on rtl/ with the pin at the synchronizer and 10 ps late (0 s)
   ok   bad copy fails on 36 reads at F + 2 without a response, and with the pin 10 ps late on 6 writes at F + 1 without a response and 0 CONTROL reads of 0x122 (1 s)

The bad copy is the RTL of run 034 (two synchronizers, the read ready not
gated). The register unit testbench clears its model's read ready with
cfg_rst_early, passes its ten random runs and its saturation run in the
four-state simulator, and fails on a copy of the unit without the read
ready's term. The four-state reset check passes on the new RTL.

Layout changes that the RTL asked for
-------------------------------------

- The floorplan check wanted a synchronizer first stage on each clock and
  failed both new layouts in CI ("no synchronizer first stage found by name
  on cfg_clk"). It now wants one on core_clk, where both synchronizers run;
  its 31 bad inputs still fail (``aa4460c``).
- The functional ECO ran on the new CORES = 6 base with no change to its
  scripts or patches: 118 planned cells (4 flops), 19 database nets reused
  (one of the same structure refused for its function), 23 gates removed.
  Timing repair had split the mask select into two database nets (26 and
  55 loads), so the plan gated each with its own AND2 (``plan.log`` of the
  stage).
  The gate names come from the new synthesis, so the ECO configuration's
  ``[frozen] except`` list names the 23 new ones (``16d43f4``).
- With the x4 drivers of the ECO stage the CONTROL bit's crossing meets its
  slew (268 ps at ``bypass_stage``/D against 320 ps in a partial run on the
  first build of this layout), and the sign-off electrical check failed the
  two slew rows of ``signoff/pending`` for having nothing under them. They
  were removed (``00d1f49``).

The first three starts of ``make release`` (at ``7b96fbc``, ``16d43f4`` and
``00d1f49``) were stopped when a partial run of the ECO build or CI found the
three points above. No script or patch of an ECO became unneeded, so none
left the build.

Release run
-----------

``make release SIGNOFF_RECORD=--record`` ran from a clean clone of
``aa4460c`` beside the lock with an empty build folder, from 12:18 UTC,
with CI on a clean clone beside it for most of the run. It runs ``make
signoff`` at CORES = 3 and then ``make functional-eco-signoff`` at
CORES = 6, each to its last own check.

CORES = 3 (``seedsnipe_fec``), 1 h 18 min from synthesis to the last own
check, at most 27.9 GB in use on the machine:

.. code-block:: none

   PASS  slack        36 of 36 items passed, 1556 s
           setup/func/SS 0.025053 ns (at least 0), llr_valid to u_deinterleaver.in_data[30]$_DFFE_PP_/D
           hold/func/FF 0.008218 ns (at least 0), gen_core[0].u_core.u_min_tree.gen_row[9].run_idx[3]$_DFFE_PP_/QN to gen_core[0].u_core.u_msg_bank.u_macro/wd_in[146]
   PASS  ir           2 of 2 items passed, 1858 s
           drop/VDD 2.5483 % (at most 3), 17.8 mV at u_rs.u_buffer_odd.u_macro (375.7, 20.232)
           drop/VSS 2.4853 % (at most 3), 17.4 mV at u_rs.u_buffer_even.u_macro (375.7, 71.712)
   PASS  clocks       16 of 16 items passed, 2576 s
           port_skew/func/SS/core_clk 0.034044 ns (at most 0.037035)
   PASS  mutants      3 of 3 items passed, 3707 s
           all 96.667 % (at least 85), 29 of 30 caught
           control 95 % (at least 70), 19 of 20 caught
   SIGNOFF PASS seedsnipe_fec: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check is not applicable with ``--record``, which wrote the 20
figures of the level to ``runs/signoff.csv``. Coverage is 99.7% of lines and
99.3% of branches, 85,360 cells after synthesis as the sign-off command counts them
(85,192 without buffers and ties), 224.3 mW in the sustained run at TT. The two surviving mutants
(``gate_closed_q`` of the crossbar stuck open, ``busy`` of the RS readout
stuck at 1) only hold a root clock gate open.

Every own check passed but the slow timing model's tool row, now ten AXI
setup arcs up to +1.99 ps (``s_axi_awaddr[8]``; the fast model within
0.86 ps), listed in ``signoff/pending``: floorplan 12 of 12, the chains (15
core chains of 1,125 or 1,126 flops and chain 15 of 367), the scan shift
through all 16 chains, the four-state reset check, SLVT 0%, port latency 5
and 5 at every core, idle power 4.33%, the latency bound at CORES = 3 to 6
(44 runs), the power sources and the LEF pins. ``make signoff`` therefore
ended with status 1 on the views check alone. The clock tree check gave an
insertion mean of 387.4 ps, 60.0 ps between branches and 2,932 hold
buffers, with the figures in the README's table.

CORES = 6 with the ECO (``seedsnipe_fec_c6_bypass``): the CORES = 6 flow
from ``rtl/``, the ECO stage on its final database (121 cells added, 23
removed, 0 moved), the ECO's views and the sign-off command, from 13:36 UTC.
The sign-off command took 2 h 4 min, with at most 34.9 GB in use on the
machine (CI ran beside it until 14:00). The final DEFs of the base and of the ECO build are
byte for byte those of the first build of this layout that the partial run
read.

.. code-block:: none

   PASS  frozen       7 of 7 items passed, 785 s
           placement 0 changes (frozen.except allows 23), clock_tree 0 changes (4 allowed)
   PASS  equiv        6 of 6 items passed, 994 s
   PASS  electrical   13 of 13 items passed, 2465 s
           slew/func/SS 0 pins over; worst u_rs.u_readout.bypass_stage$_DFF_P_/D 0.2684 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 2482 s
           setup/func/SS 0.018168 ns (at least 0), llr_valid to u_deinterleaver.in_data[115]$_DFFE_PP_/D
           hold/func/FF 0.005867 ns (at least 0), u_rs.u_corrections.gen_list[0].gen_entry[24].position[3]$_DFFE_PP_/QN to ...gen_entry[29].position[0]$_DFFE_PP_/SI
   PASS  ir           2 of 2 items passed, 3696 s
           drop/VDD 2.4574 % (at most 3), drop/VSS 2.3707 % (at most 3)
   PASS  clocks       16 of 16 items passed, 3955 s
           port_skew/func/SS/core_clk 0.024084 ns (at most 0.037035)
   PASS  mutants      3 of 3 items passed, 5922 s
   PASS  goals        cells_added 121 (at most 200), cells_moved 0, nets_rerouted 328 (at most 2000), latency 466, spread 0
   SIGNOFF PASS seedsnipe_fec_c6_bypass: 30 passed; not applicable: antenna, levels, faults, record

Mutants 29 of 30 and 19 of 20 with the same two survivors, coverage 99.7% of
lines and 99.3% of branches, 140,382 cells after synthesis as the sign-off
command counts them, 411.5 mW at TT. The rtl check passed with a note that
157 of 106,390 compare points (``u_rs.u_chien.even_q`` among them) rest on
20,000 random cycles rather than a proof. ``--record`` wrote the level's
figures to ``runs/signoff.csv``.

Every own check of the ECO build passed but the same tool row, here three
AXI setup arcs (``s_axi_wstrb[2]`` +1.51, ``[3]`` +1.50, ``[1]`` +1.24 ps;
the fast model within 1.0 ps): floorplan 12 of 12, the chains (chain 15 of
368 with cfg_bypass_correct, 10 lockup latches), the scan shift through all
16 chains and its broken copy, the four-state reset check, SLVT 0%, port
latency 5 and 5, idle power 2.86%, the clock tree check, the power sources,
the LEF pins and the latency bound (15 runs at CORES = 6). The clock tree
check gave an insertion mean of 481.6 ps, 43.0 ps between branches and
3,253 hold buffers. ``make release`` ended after 3 h 44 min with status 2,
each level failing only on that views check.

CI
--

Two clean clones were run with an empty HOME (``.ci/run``). On ``00d1f49``
CI failed in the floorplan check at both levels, on the missing cfg_clk
synchronizer stage:

.. code-block:: none

   FAIL scan_chains: 1 problems, 16 chains of [1126, ..., 1125, 367], 17256 scan flops, 1363 root branch crossings, 0 lockup latches on the map
        no synchronizer first stage found by name on cfg_clk, so chain ends can't be judged

With ``aa4460c`` the same build passed, and CI on a clean clone of
``aa4460c`` passed in 50 min 26 s beside the release run, against the aim of
45 minutes. The CORES = 3 lane took 25 min, the CORES = 6 lane 35 min and the
ECO lane after it 15 min; the reset entry targets took about a second.

Not run or not met
------------------

- Level ``seedsnipe_fec_c6`` (CORES = 6 without the bypass change) was laid
  out as the ECO's base and passes CI's flow checks, but had no whole
  sign-off of its own.
- The slow timing model's tool row at both levels (``signoff/pending``).
- The reset entry testbench runs on ``rtl/`` at CORES = 3 only, with one
  delay value and no metastability model. The register unit testbench's
  runs were made again in the four-state simulator only.
- The clock plan's aims that the own clock tree check reports as missed.
